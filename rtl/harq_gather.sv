// Output gather. The crossbar pushes, for each output channel, the lane that
// holds the channel's next codeblock, and a lane beat for channel c is taken
// only while that lane heads c's queue, which pops at the codeblock's last
// beat. Taken beats pass a gather register into the channel's clock-crossing
// FIFO, whose read side feeds the registered output on ldpc_clk.
module harq_gather
  import harq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              ldpc_clk,
  input  logic                              ldpc_rst_n,
  input  logic                              core_rst_ldpc_n,
  input  logic                              scan_en,

  // Lane outputs
  input  logic [LANES-1:0]                  lane_valid,
  output logic [LANES-1:0]                  lane_ready,
  input  logic [LANES*OUT_BEAT_BITS-1:0]    lane_llr,
  input  logic [LANES*2-1:0]                lane_channel,
  input  logic [LANES-1:0]                  lane_first,
  input  logic [LANES-1:0]                  lane_last,
  input  logic [LANES*BEATS_BITS-1:0]       lane_beats,

  // Lane order from the crossbar
  input  logic [CHANNELS-1:0]               order_valid,
  input  logic [CHANNELS*2-1:0]             order_lane,

  // Output channels
  output logic [CHANNELS-1:0]               out_valid,
  input  logic [CHANNELS-1:0]               out_ready,
  output logic [CHANNELS*OUT_BEAT_BITS-1:0] out_llr
);

  localparam int ORDER_DEPTH = 4;
  localparam int ORDER_PTR_BITS = $clog2(ORDER_DEPTH) + 1;
  localparam int ENTRY_BITS = OUT_BEAT_BITS + 1 + BEATS_BITS;

  // Order queues. The crossbar keeps at most ORDER_DEPTH codeblocks of a
  // channel between its register and the gather, so a push never finds the
  // queue full and the queue has no full flag.
  logic [1:0]                order_entry [CHANNELS][ORDER_DEPTH];
  logic [ORDER_PTR_BITS-1:0] order_write [CHANNELS];
  logic [ORDER_PTR_BITS-1:0] order_read [CHANNELS];
  logic [CHANNELS-1:0]       order_ready;
  logic [1:0]                order_head [CHANNELS];
  logic [CHANNELS-1:0]       channel_pop;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      order_ready[c] = order_write[c] != order_read[c];
      order_head[c] = order_entry[c][order_read[c][ORDER_PTR_BITS-2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        order_write[c] <= '0;
        order_read[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (order_valid[c]) begin
          order_write[c] <= order_write[c] + 1'b1;
        end
        if (channel_pop[c]) begin
          order_read[c] <= order_read[c] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (order_valid[c]) begin
        order_entry[c][order_write[c][ORDER_PTR_BITS-2:0]] <= order_lane[c*2 +: 2];
      end
    end
  end

  // Lane selection
  logic [CHANNELS-1:0] gather_valid;
  logic [CHANNELS-1:0] fifo_ready;
  logic [CHANNELS-1:0] gather_space;
  logic [CHANNELS-1:0] channel_take;
  logic [1:0]          channel_lane [CHANNELS];
  logic [1:0]          lane_target [LANES];

  assign gather_space = ~gather_valid | fifo_ready;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_target[l] = lane_channel[l*2 +: 2];
      lane_ready[l] = rst_n
                   && order_ready[lane_target[l]]
                   && order_head[lane_target[l]] == 2'(l)
                   && gather_space[lane_target[l]];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      channel_take[c] = 1'b0;
      channel_pop[c] = 1'b0;
      channel_lane[c] = order_head[c];
      for (int l = 0; l < LANES; l++) begin
        if (lane_valid[l] && lane_ready[l] && lane_target[l] == 2'(c)) begin
          channel_take[c] = 1'b1;
          channel_pop[c] = lane_last[l];
        end
      end
    end
  end

  // Gather registers
  logic [OUT_BEAT_BITS-1:0] gather_llr [CHANNELS];
  logic [CHANNELS-1:0]      gather_first;
  logic [BEATS_BITS-1:0]    gather_beats [CHANNELS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel_take[c]) begin
          gather_valid[c] <= 1'b1;
        end else if (fifo_ready[c]) begin
          gather_valid[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_take[c]) begin
        gather_llr[c] <= lane_llr[channel_lane[c]*OUT_BEAT_BITS +: OUT_BEAT_BITS];
        gather_first[c] <= lane_first[channel_lane[c]];
        gather_beats[c] <= lane_beats[channel_lane[c]*BEATS_BITS +: BEATS_BITS];
      end
    end
  end

  // Clock crossing and output, one per channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic                     read_valid;
    logic [ENTRY_BITS-1:0]    read_data;
    logic                     read_fetch;
    logic                     read_commit;
    logic                     read_rewind;
    logic [OUT_BEAT_BITS-1:0] channel_llr;

    harq_async_fifo #(
      .WIDTH(ENTRY_BITS)
    ) u_fifo (
      .write_clk  (clk),
      .write_rst_n(rst_n),
      .scan_en    (scan_en),
      .write_valid(gather_valid[c]),
      .write_ready(fifo_ready[c]),
      .write_data ({gather_beats[c], gather_first[c], gather_llr[c]}),
      .read_clk   (ldpc_clk),
      .read_rst_n (core_rst_ldpc_n),
      .read_valid (read_valid),
      .read_data  (read_data),
      .read_fetch (read_fetch),
      .read_commit(read_commit),
      .read_rewind(read_rewind)
    );

    harq_gather_output u_output (
      .clk        (ldpc_clk),
      .rst_n      (ldpc_rst_n),
      .core_rst_n (core_rst_ldpc_n),
      .fifo_valid (read_valid),
      .fifo_llr   (read_data[OUT_BEAT_BITS-1:0]),
      .fifo_first (read_data[OUT_BEAT_BITS]),
      .fifo_beats (read_data[OUT_BEAT_BITS+1 +: BEATS_BITS]),
      .fifo_fetch (read_fetch),
      .fifo_commit(read_commit),
      .fifo_rewind(read_rewind),
      .out_valid  (out_valid[c]),
      .out_ready  (out_ready[c]),
      .out_llr    (channel_llr)
    );

    assign out_llr[c*OUT_BEAT_BITS +: OUT_BEAT_BITS] = channel_llr;
  end

endmodule
