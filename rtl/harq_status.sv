// Status registers of the pool and error outputs
module harq_status
  import harq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Events
  input  logic [POOL_COUNT_BITS-1:0]          pool_free_count,
  input  logic [CHANNELS-1:0]                 pool_low_write,
  input  logic [CHANNELS*POOL_COUNT_BITS-1:0] pool_low_value,
  input  logic [CHANNELS-1:0]                 clear,
  input  logic [CHANNELS-1:0]                 channel_error,
  input  logic                                mode_error,
  input  logic                                overflow,

  // Outputs
  output logic [POOL_COUNT_BITS-1:0]          status_pool_free,
  output logic                                status_pool_low,
  output logic                                status_overflow,
  output logic                                status_error,
  output logic [ERROR_COUNT_BITS-1:0]         status_error_count
);

  localparam int POOL_LOW_RESET = 4;
  localparam int ERROR_MAX = (1 << ERROR_COUNT_BITS) - 1;

  // Pool-low threshold. When channels write it in the same cycle, the highest
  // channel number wins.
  logic [POOL_COUNT_BITS-1:0] threshold;
  logic [POOL_COUNT_BITS-1:0] threshold_next;

  always_comb begin
    threshold_next = threshold;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (pool_low_write[channel]) begin
        threshold_next = pool_low_value[channel*POOL_COUNT_BITS +: POOL_COUNT_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= POOL_COUNT_BITS'(POOL_LOW_RESET);
      status_pool_free <= '0;
      status_pool_low <= 1'b0;
    end else begin
      threshold <= threshold_next;
      status_pool_free <= pool_free_count;
      status_pool_low <= pool_free_count < threshold;
    end
  end

  // Errors counted in the cycle of a clear are kept
  logic                        any_clear;
  logic [2:0]                  events;
  logic [ERROR_COUNT_BITS:0]   total;
  logic [ERROR_COUNT_BITS-1:0] base;

  assign any_clear = |clear;

  always_comb begin
    events = 3'(mode_error);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      events = events + 3'(channel_error[channel]);
    end
  end

  assign base = any_clear ? '0 : status_error_count;
  assign total = (ERROR_COUNT_BITS + 1)'(base) + (ERROR_COUNT_BITS + 1)'(events);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_overflow <= 1'b0;
      status_error <= 1'b0;
      status_error_count <= '0;
    end else begin
      status_overflow <= (status_overflow & !any_clear) | overflow;
      status_error <= (status_error & !any_clear) | events != '0;
      if (total > (ERROR_COUNT_BITS + 1)'(ERROR_MAX)) begin
        status_error_count <= ERROR_COUNT_BITS'(ERROR_MAX);
      end else begin
        status_error_count <= total[ERROR_COUNT_BITS-1:0];
      end
    end
  end

endmodule
