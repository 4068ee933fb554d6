// Saturating combiner.
// A data beat leaves the lane input register once its stored beat is there
// (combining codeblock) or at once (first transmission), and the sum lands in
// the combiner register as sign and magnitude. A header beat passes through
// the same register as a token, so that the encoder sees codeblock starts in
// order with the beats. In that token the magnitude field carries the
// codeblock's initial A and N, id, length in groups and transmission count.
module harq_combiner
  import harq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Lane input register
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic                        in_header,
  input  logic                        in_last,
  input  logic [1:0]                  in_channel,
  input  logic [IN_BEAT_BITS-1:0]     in_llr,
  input  logic                        in_combine,
  input  logic [ID_BITS-1:0]          in_id,
  input  logic [PAGE_ID_BITS-1:0]     in_head,
  input  logic [GROUPS_BITS-1:0]      in_groups,
  input  logic [STREAM_BITS-1:0]      in_length,
  input  logic [ACC_BITS-1:0]         in_acc,
  input  logic [CNT_BITS-1:0]         in_cnt,
  input  logic [TX_BITS-1:0]          in_tx,

  // Unpacker
  output logic                        start_valid,
  input  logic                        start_ready,
  output logic [PAGE_ID_BITS-1:0]     start_head,
  output logic [GROUPS_BITS-1:0]      start_groups,
  output logic [STREAM_BITS-1:0]      start_length,
  input  logic                        beat_valid,
  output logic                        beat_ready,
  input  logic [BEAT_LLRS-1:0]        beat_sign,
  input  logic [BEAT_LLRS*MAG_BITS-1:0] beat_mag,

  // Room in the output stage and the encoder, both decided on flops
  input  logic                        out_room,
  input  logic                        enc_room,

  // Combiner register
  output logic                        comb_valid,
  output logic                        comb_move,
  output logic                        comb_header,
  output logic                        comb_first,
  output logic                        comb_last,
  output logic                        comb_group_zero,
  output logic [1:0]                  comb_beat,
  output logic [1:0]                  comb_channel,
  output logic [BEATS_BITS-1:0]       comb_beats,
  output logic [BEAT_LLRS-1:0]        comb_sign,
  output logic [BEAT_LLRS*MAG_BITS-1:0] comb_mag
);

  // Codeblock state
  logic                  combine_q;
  logic                  combine_ready_q;
  logic                  started_q;
  logic                  first_q;
  logic                  group_zero_q;
  logic [1:0]            beat_q;
  logic [1:0]            channel_q;
  logic [BEATS_BITS-1:0] beats_q;

  logic                  comb_free;
  logic                  header_ok;
  logic                  data_ok;
  logic                  take;
  logic [BEAT_LLRS-1:0]  sum_sign;
  logic [BEAT_LLRS*MAG_BITS-1:0] sum_mag;
  logic [BEAT_LLRS*MAG_BITS-1:0] token;

  assign comb_move = comb_valid && out_room && enc_room;
  assign comb_free = !comb_valid || comb_move;

  // Unpacker start, held until the header itself moves on
  assign start_valid = in_valid && in_header && in_combine && !started_q;
  assign start_head = in_head;
  assign start_groups = in_groups;
  assign start_length = in_length;

  assign header_ok = !in_combine || started_q || start_ready;
  assign data_ok = !combine_q || beat_valid;
  assign in_ready = comb_free && (in_header ? header_ok : data_ok);
  assign take = in_valid && in_ready;
  // beat_ready has its own mode flop, cleared after the last beat, because
  // the adders load combine_q heavily and beat_ready feeds the unpacker's
  // read requests
  assign beat_ready = in_valid && !in_header && combine_ready_q && comb_free;

  // Add with saturation
  always_comb begin
    for (int i = 0; i < BEAT_LLRS; i++) begin
      logic signed [7:0] new_llr;
      logic signed [7:0] old_llr;
      logic signed [7:0] sum;
      logic        [7:0] size;
      new_llr = 8'(signed'(in_llr[i*LLR_IN_BITS +: LLR_IN_BITS]));
      old_llr = {2'b00, beat_mag[i*MAG_BITS +: MAG_BITS]};
      if (!combine_q) begin
        old_llr = '0;
      end else if (beat_sign[i]) begin
        old_llr = -old_llr;
      end
      sum = new_llr + old_llr;
      size = sum[7] ? 8'(-sum) : 8'(sum);
      sum_sign[i] = sum[7];
      sum_mag[i*MAG_BITS +: MAG_BITS] = (size > 8'(MAG_MAX)) ? 6'(MAG_MAX) : size[5:0];
    end
  end

  // Header token
  always_comb begin
    token = '0;
    token[ACC_BITS-1:0] = in_combine ? in_acc : '0;
    token[ACC_BITS +: CNT_BITS] = in_combine ? in_cnt : '0;
    token[ACC_BITS+CNT_BITS +: ID_BITS] = in_id;
    token[ACC_BITS+CNT_BITS+ID_BITS +: GROUPS_BITS] = in_groups;
    token[ACC_BITS+CNT_BITS+ID_BITS+GROUPS_BITS +: TX_BITS] = in_combine ? in_tx : '0;
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comb_valid <= 1'b0;
      started_q <= 1'b0;
      combine_q <= 1'b0;
      combine_ready_q <= 1'b0;
    end else begin
      if (take) begin
        comb_valid <= 1'b1;
      end else if (comb_move) begin
        comb_valid <= 1'b0;
      end

      if (take && in_header) begin
        started_q <= 1'b0;
      end else if (start_valid && start_ready) begin
        started_q <= 1'b1;
      end

      if (take && in_header) begin
        combine_q <= in_combine;
      end

      if (take && in_header) begin
        combine_ready_q <= in_combine;
      end else if (take && in_last) begin
        combine_ready_q <= 1'b0;
      end
    end
  end

  // Framing of the current codeblock
  always_ff @(posedge clk) begin
    if (take && in_header) begin
      channel_q <= in_channel;
      beats_q <= {in_groups, 2'b00};
      first_q <= 1'b1;
      group_zero_q <= 1'b1;
    end else if (take) begin
      first_q <= 1'b0;
      if (beat_q == 2'd3) begin
        group_zero_q <= 1'b0;
      end
    end
  end

  // Beat within the group
  // It is reset although every header loads it, because the encoder's group
  // end decodes it into a valid: left unknown until the first header, the
  // four-state netlist simulation kept it unknown through that load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 2'd0;
    end else if (take && in_header) begin
      beat_q <= 2'd0;
    end else if (take) begin
      beat_q <= beat_q + 2'd1;
    end
  end

  // Combiner register
  always_ff @(posedge clk) begin
    if (take) begin
      comb_header <= in_header;
      comb_last <= in_last && !in_header;
      comb_first <= first_q;
      comb_group_zero <= group_zero_q;
      comb_beat <= beat_q;
      comb_channel <= channel_q;
      comb_beats <= beats_q;
      comb_sign <= in_header ? '0 : sum_sign;
      comb_mag <= in_header ? token : sum_mag;
    end
  end

endmodule
