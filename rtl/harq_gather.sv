// Output gather. The crossbar pushes, for each output channel, the lane that
// holds the channel's next codeblock. Every lane beat is taken into a register
// of its lane, and it goes on into channel c's clock-crossing FIFO only while
// that lane heads c's queue, which pops at the codeblock's last beat. The
// FIFO's read side feeds the registered output on ldpc_clk.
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

  // Lane order from the crossbar, and the last beats that leave it
  input  logic [CHANNELS-1:0]               order_valid,
  input  logic [CHANNELS*2-1:0]             order_lane,
  output logic [CHANNELS-1:0]               order_pop,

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

  // Lane registers. A lane's beat waits here until its channel's queue names
  // the lane and the channel's FIFO has room, and the leaving beat is written
  // straight into the FIFO. A second entry behind each register takes a beat
  // while the register is stuck, so that lane_ready is a flop output and the
  // queue and FIFO state stay off the lane's input.
  logic [LANES-1:0]         held_valid;
  logic [OUT_BEAT_BITS-1:0] held_llr [LANES];
  logic [1:0]               held_channel [LANES];
  logic [LANES-1:0]         held_first;
  logic [LANES-1:0]         held_last;
  logic [BEATS_BITS-1:0]    held_beats [LANES];
  logic [LANES-1:0]         held_leave;
  logic [LANES-1:0]         held_load;
  logic [LANES-1:0]         skid_valid;
  logic [1:0]               skid_channel [LANES];
  logic [LANES-1:0]         push;
  logic [CHANNELS-1:0]      fifo_ready;

  localparam int BEAT_FIELDS = OUT_BEAT_BITS + 2 + 2 + BEATS_BITS;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      held_leave[l] = held_valid[l]
                   && order_ready[held_channel[l]]
                   && order_head[held_channel[l]] == 2'(l)
                   && fifo_ready[held_channel[l]];
    end
  end

  assign lane_ready = {LANES{rst_n}} & ~skid_valid;
  assign push = lane_valid & lane_ready;
  assign held_load = ~held_valid | held_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      skid_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (held_load[l]) begin
          held_valid[l] <= skid_valid[l] | push[l];
          skid_valid[l] <= 1'b0;
        end else if (push[l]) begin
          skid_valid[l] <= 1'b1;
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [BEAT_FIELDS-1:0] beat;
    logic [BEAT_FIELDS-1:0] skid_beat;

    assign beat = {lane_llr[l*OUT_BEAT_BITS +: OUT_BEAT_BITS], lane_channel[l*2 +: 2],
                   lane_first[l], lane_last[l], lane_beats[l*BEATS_BITS +: BEATS_BITS]};
    assign skid_channel[l] = skid_beat[BEATS_BITS+2 +: 2];

    // The second entry samples whenever it is empty, so that its enable does
    // not wait for lane_valid
    always_ff @(posedge clk) begin
      if (held_load[l]) begin
        {held_llr[l], held_channel[l], held_first[l], held_last[l], held_beats[l]} <= skid_valid[l] ? skid_beat : beat;
      end
      if (!held_load[l] && !skid_valid[l]) begin
        skid_beat <= beat;
      end
    end
  end

  // FIFO writes, from the lane at the head of each channel's queue
  logic [CHANNELS-1:0] write_valid;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      write_valid[c] = 1'b0;
      channel_pop[c] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (held_leave[l] && held_channel[l] == 2'(c)) begin
          write_valid[c] = 1'b1;
          channel_pop[c] = held_last[l];
        end
      end
    end
  end

  assign order_pop = channel_pop;

  // Channels that a lane register can write in the next cycle. A beat for
  // channel c in a lane register, its second entry or at its input is the
  // only way to a write of c, and the FIFO opens its entry clock on this.
  logic [CHANNELS-1:0] write_expected;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      write_expected[c] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if ((held_valid[l] && held_channel[l] == 2'(c))
            || (skid_valid[l] && skid_channel[l] == 2'(c))
            || (lane_valid[l] && lane_channel[l*2 +: 2] == 2'(c))) begin
          write_expected[c] = 1'b1;
        end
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
      .write_clk     (clk),
      .write_rst_n   (rst_n),
      .scan_en       (scan_en),
      .write_expected(write_expected[c]),
      .write_valid   (write_valid[c]),
      .write_ready   (fifo_ready[c]),
      .write_data    ({held_beats[order_head[c]], held_first[order_head[c]], held_llr[order_head[c]]}),
      .read_clk      (ldpc_clk),
      .read_rst_n    (core_rst_ldpc_n),
      .read_valid    (read_valid),
      .read_data     (read_data),
      .read_fetch    (read_fetch),
      .read_commit   (read_commit),
      .read_rewind   (read_rewind)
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
