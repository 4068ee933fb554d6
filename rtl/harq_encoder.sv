// Statistics and encoder.
// Each beat from the combiner is parked in a group buffer while its
// magnitude sum and its coded length for every k from 0 to 5 are added up.
// At the end of a group we pick the group's own k, decide raw or coded from
// the length, and update A and N, which gives k for the next group three
// cycles later. Only then are the parked beats turned into codewords, so the
// packer sees one form of each group and never has to drop the other.
module harq_encoder
  import harq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Combiner register, one pulse per beat or header token
  input  logic                         in_valid,
  input  logic                         in_header,
  input  logic                         in_last,
  input  logic                         in_group_zero,
  input  logic [1:0]                   in_beat,
  input  logic [BEAT_LLRS-1:0]         in_sign,
  input  logic [BEAT_LLRS*MAG_BITS-1:0] in_mag,
  output logic                         in_room,

  // Codewords of one beat to the packer
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic                         out_start,
  output logic                         out_end,
  output logic                         out_header_valid,
  output logic [GROUP_HEADER_BITS-1:0] out_header,
  output logic [BEAT_LLRS*MAX_CODEWORD_BITS-1:0] out_codeword,
  output logic [BEAT_LLRS*4-1:0]       out_length,

  // A and N after the last group of a codeblock
  output logic                         final_valid,
  output logic [ACC_BITS-1:0]          final_acc,
  output logic [CNT_BITS-1:0]          final_cnt
);

  localparam int KS = K_MAX + 1;
  localparam int SLOTS = 2 * GROUP_BEATS;
  localparam int BEAT_BITS = BEAT_LLRS * (MAG_BITS + 1);

  // Codeword length of one magnitude for a fixed k
  function automatic logic [3:0] code_length(input logic [5:0] mag, input int k);
    logic [5:0] q;
    q = mag >> k;
    if (q >= 6'(PREFIX_LIMIT)) begin
      return 4'(MAX_CODEWORD_BITS);
    end
    return 4'(q) + 4'(k + 1) + {3'b000, mag != 6'd0};
  endfunction

  // Codeword and its length, raw form for k of 7
  function automatic logic [15:0] codeword(input logic sign, input logic [5:0] mag, input logic [2:0] k);
    logic [5:0]  q;
    logic [6:0]  tail;
    logic [4:0]  prefix;
    logic [11:0] bits;
    logic [3:0]  size;
    q = mag >> k;
    tail = {1'b0, mag & ~(6'h3f << k)} | (7'(sign) << k);
    prefix = 5'((6'd1 << q) - 6'd1);
    if (k == 3'(K_RAW)) begin
      bits = {5'b00000, sign, mag};
      size = 4'(RAW_LLR_BITS);
    end else if (q >= 6'(PREFIX_LIMIT)) begin
      bits = {sign, mag, 5'b11111};
      size = 4'(MAX_CODEWORD_BITS);
    end else begin
      bits = (12'(tail) << (q + 6'd1)) | 12'(prefix);
      size = 4'(q) + 4'd1 + 4'(k) + {3'b000, mag != 6'd0};
    end
    return {size, bits};
  endfunction

  // Beat sums
  logic [8:0]      beat_msum;
  logic [6:0]      beat_lsum [KS];

  always_comb begin
    beat_msum = '0;
    for (int k = 0; k < KS; k++) begin
      beat_lsum[k] = '0;
    end
    for (int i = 0; i < BEAT_LLRS; i++) begin
      beat_msum = beat_msum + 9'(in_mag[i*MAG_BITS +: MAG_BITS]);
      for (int k = 0; k < KS; k++) begin
        beat_lsum[k] = beat_lsum[k] + 7'(code_length(in_mag[i*MAG_BITS +: MAG_BITS], k));
      end
    end
  end

  logic                e1_valid;
  logic                e1_last;
  logic                e1_group_zero;
  logic [1:0]          e1_beat;
  logic [8:0]          e1_msum;
  logic [6:0]          e1_lsum [KS];
  logic [ACC_BITS-1:0] init_acc;
  logic [CNT_BITS-1:0] init_cnt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= in_valid && !in_header;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      e1_last <= in_last;
      e1_group_zero <= in_group_zero;
      e1_beat <= in_beat;
      e1_msum <= beat_msum;
      for (int k = 0; k < KS; k++) begin
        e1_lsum[k] <= beat_lsum[k];
      end
    end
    if (in_valid && in_header) begin
      init_acc <= in_mag[ACC_BITS-1:0];
      init_cnt <= in_mag[ACC_BITS +: CNT_BITS];
    end
  end

  // Group totals, raw decision and A, N sums. Group 0 starts from the A and N
  // of the header token.
  logic [10:0]         group_msum;
  logic [8:0]          group_lsum [KS];
  logic                group_end;
  logic [ACC_BITS-1:0] acc_q;
  logic [CNT_BITS-1:0] cnt_q;
  logic [ACC_BITS-1:0] acc_base;
  logic [CNT_BITS-1:0] cnt_base;
  logic [2:0]          k_q;
  logic [8:0]          coded_length;
  logic                raw;
  logic                g2_valid;
  logic                g2_first;
  logic                g2_last;
  logic [ACC_BITS:0]   g2_acc;
  logic [CNT_BITS:0]   g2_cnt;
  logic [2:0]          g2_k;
  logic [7:0]          g2_length;

  assign group_end = e1_valid && e1_beat == 2'd3;
  assign coded_length = group_lsum[k_q] + 9'(e1_lsum[k_q]);
  assign raw = e1_group_zero || coded_length > 9'(MAX_CODED_BITS);
  assign acc_base = e1_group_zero ? init_acc : acc_q;
  assign cnt_base = e1_group_zero ? init_cnt : cnt_q;

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      if (e1_beat == 2'd0) begin
        group_msum <= 11'(e1_msum);
        for (int k = 0; k < KS; k++) begin
          group_lsum[k] <= 9'(e1_lsum[k]);
        end
      end else begin
        group_msum <= group_msum + 11'(e1_msum);
        for (int k = 0; k < KS; k++) begin
          group_lsum[k] <= group_lsum[k] + 9'(e1_lsum[k]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g2_valid <= 1'b0;
    end else begin
      g2_valid <= group_end;
    end
  end

  always_ff @(posedge clk) begin
    if (group_end) begin
      g2_first <= e1_group_zero;
      g2_last <= e1_last;
      g2_k <= raw ? 3'(K_RAW) : k_q;
      g2_length <= raw ? 8'(RAW_BODY_BITS) : coded_length[7:0];
      g2_acc <= {1'b0, acc_base} + 15'(group_msum) + 15'(e1_msum);
      g2_cnt <= {1'b0, cnt_base} + 9'(GROUP_LLRS);
    end
  end

  // Halving, and A and N after the group
  logic [ACC_BITS-1:0] acc_next;
  logic [CNT_BITS-1:0] cnt_next;

  always_comb begin
    if (g2_cnt == 9'(COUNT_LIMIT)) begin
      acc_next = g2_acc[ACC_BITS:1];
      cnt_next = 8'(COUNT_LIMIT / 2);
    end else begin
      acc_next = g2_acc[ACC_BITS-1:0];
      cnt_next = g2_cnt[CNT_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (g2_valid) begin
      acc_q <= acc_next;
      cnt_q <= cnt_next;
    end
  end

  // k for the next group, two cycles behind A and N
  logic [ACC_BITS:0]   threshold_q;
  logic [CNT_BITS-1:0] threshold_cnt_q;

  always_ff @(posedge clk) begin
    threshold_q <= {1'b0, acc_q} + 15'((15'(cnt_q) * 15'd49) >> 7);
    threshold_cnt_q <= cnt_q;
  end

  always_ff @(posedge clk) begin
    k_q <= 3'd0;
    for (int k = 1; k < KS; k++) begin
      if ((15'(threshold_cnt_q) << k) <= threshold_q) begin
        k_q <= 3'(k);
      end
    end
  end

  // Decisions waiting for the packer
  logic [1:0]          decision_count;
  logic                decision_wp;
  logic                decision_rp;
  logic [1:0][2:0]     decision_k;
  logic [1:0][7:0]     decision_length;
  logic [1:0]          decision_first;
  logic [1:0]          decision_last;
  logic                decision_push;
  logic                decision_pop;

  assign decision_push = g2_valid;
  assign final_valid = g2_valid && g2_last;
  assign final_acc = acc_next;
  assign final_cnt = cnt_next;

  always_ff @(posedge clk) begin
    if (decision_push) begin
      decision_k[decision_wp] <= g2_k;
      decision_length[decision_wp] <= g2_length;
      decision_first[decision_wp] <= g2_first;
      decision_last[decision_wp] <= g2_last;
    end
  end

  // Group buffer
  logic [BEAT_BITS-1:0] slot [SLOTS];
  logic [2:0]           slot_wp;
  logic [2:0]           slot_rp;
  logic [3:0]           slot_count;
  logic                 slot_push;
  logic                 slot_pop;
  logic [1:0]           read_beat;

  assign slot_push = in_valid && !in_header;
  assign in_room = !slot_count[3];

  always_ff @(posedge clk) begin
    if (slot_push) begin
      slot[slot_wp] <= {in_sign, in_mag};
    end
  end

  // Codeword stage
  logic                 load;
  logic [BEAT_BITS-1:0] read_data;
  logic [2:0]           read_k;
  logic [BEAT_LLRS*MAX_CODEWORD_BITS-1:0] codewords;
  logic [BEAT_LLRS*4-1:0] lengths;

  assign load = decision_count != 2'd0 && (!out_valid || out_ready);
  assign slot_pop = load;
  assign decision_pop = load && read_beat == 2'd3;
  assign read_data = slot[slot_rp];
  assign read_k = decision_k[decision_rp];

  always_comb begin
    for (int i = 0; i < BEAT_LLRS; i++) begin
      logic [15:0] word;
      word = codeword(read_data[BEAT_LLRS*MAG_BITS + i], read_data[i*MAG_BITS +: MAG_BITS], read_k);
      codewords[i*MAX_CODEWORD_BITS +: MAX_CODEWORD_BITS] = word[11:0];
      lengths[i*4 +: 4] = word[15:12];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_start <= decision_first[decision_rp] && read_beat == 2'd0;
      out_end <= decision_last[decision_rp] && read_beat == 2'd3;
      out_header_valid <= read_beat == 2'd0;
      out_header <= {2'b00, decision_length[decision_rp], read_k};
      out_codeword <= codewords;
      out_length <= lengths;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      slot_wp <= '0;
      slot_rp <= '0;
      slot_count <= '0;
      read_beat <= '0;
      decision_count <= '0;
      decision_wp <= 1'b0;
      decision_rp <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
      if (slot_push) begin
        slot_wp <= slot_wp + 3'd1;
      end
      if (slot_pop) begin
        slot_rp <= slot_rp + 3'd1;
        read_beat <= read_beat + 2'd1;
      end
      slot_count <= slot_count + 4'(slot_push) - 4'(slot_pop);
      if (decision_push) begin
        decision_wp <= !decision_wp;
      end
      if (decision_pop) begin
        decision_rp <= !decision_rp;
      end
      decision_count <= decision_count + 2'(decision_push) - 2'(decision_pop);
    end
  end

endmodule
