// Group decoder and its four beat registers
//
// A decoder takes one group at a time and keeps the four stream words from its
// view position on. It takes each further word of its group as the word
// arrives or from the head of the window queue, so it starts as soon as the
// first codewords are in rather than after the whole body. A coded group is
// decoded four codewords a cycle from a 48-bit view: one-hot codeword lengths
// at every view position, a chain of one-hot codeword starts, and the next
// view taken from the end of the fourth codeword. A raw group moves one beat a
// cycle.
module harq_unpack_decoder
  import harq_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Oldest queued word and the word arriving from the fetcher
  input  logic                                      offer_valid,
  input  logic [11:0]                               offer_index,
  input  logic [WORD_BITS-1:0]                      offer_data,
  output logic                                      offer_held,
  input  logic                                      arrive_valid,
  input  logic [11:0]                               arrive_index,
  input  logic [WORD_BITS-1:0]                      arrive_data,

  // Group load
  input  logic                                      load_valid,
  output logic                                      load_ready,
  input  logic [2:0]                                load_k,
  input  logic [STREAM_BITS-1:0]                    load_start,
  input  logic                                      last_valid,
  input  logic [11:0]                               last_word_in,
  input  logic [2:0]                                last_span,

  // Beat registers, LLR i of a beat at bits 7i+6 to 7i (sign on top)
  output logic [GROUP_BEATS-1:0]                    beat_full,
  output logic [GROUP_BEATS*BEAT_LLRS*RAW_LLR_BITS-1:0] beat_data,
  input  logic [GROUP_BEATS-1:0]                    beat_take
);

  localparam int CODEWORDS = 4;
  localparam int LOCAL_WORDS = 4;
  localparam int BEAT_BITS = BEAT_LLRS * RAW_LLR_BITS;
  localparam int HALF_BITS = CODEWORDS * RAW_LLR_BITS;
  localparam int LAST_START = (CODEWORDS - 1) * MAX_CODEWORD_BITS;
  localparam int LAST_END = CODEWORDS * MAX_CODEWORD_BITS;
  localparam int VIEW_BITS = LAST_START + MAX_CODEWORD_BITS;
  localparam int CURRENT_BITS = LAST_END + VIEW_BITS;

  logic                     raw;
  logic [K_MAX:0]           k_hot;
  logic [2:0]               k_code;
  logic [2:0]               half;
  logic [GROUP_BEATS-1:0]   full;
  logic [BEAT_BITS-1:0]     beat [GROUP_BEATS];
  logic [11:0]              base_word;
  logic [5:0]               base_bit;
  logic [5:0]               lag;
  logic [11:0]              last_word;
  logic [11:0]              next_word;
  logic [11:0]              next_word_d;
  logic [11:0]              last_word_d;
  logic                     arrive_match;
  logic                     more;
  logic                     last_next;
  logic [2:0]               count;
  logic [WORD_BITS-1:0]     words [LOCAL_WORDS];
  logic                     busy;
  logic                     view_valid;
  logic [VIEW_BITS-1:0]     view;

  logic [6:0]               offset;
  logic [LOCAL_WORDS*WORD_BITS-1:0] local_bits;
  logic [CURRENT_BITS-1:0]  current;
  logic [CURRENT_BITS-1:0]  step_current;
  logic [2:0]               present;
  logic [11:0]              load_word;
  logic [11:0]              word_base;
  logic [2:0]               span_base;
  logic [11:0]              word_bound;
  logic                     offer_hit;
  logic                     arrive_hit;
  logic                     want_offer;
  logic                     want_arrive;
  logic                     arrive_next;
  logic                     want;
  logic                     take;
  logic [WORD_BITS-1:0]     take_data;
  logic                     slide;
  logic                     group_in;
  logic                     view_ok;
  logic                     next_ok;
  logic                     beat_ok;
  logic                     loading;
  logic                     step;
  logic                     raw_write;
  logic                     raw_step;
  logic                     last_step;

  logic [MAX_CODEWORD_BITS:1] length_hot [LAST_START+1];
  logic [LAST_END:0]        start_hot [CODEWORDS+1];
  logic [5:0]               start_code [1:CODEWORDS];
  logic [VIEW_BITS-1:0]     next_view;

  logic                     decode_valid;
  logic [VIEW_BITS-1:0]     decode_view;
  logic [17:0]              decode_start;
  logic [2:0]               decode_half;
  logic [2:0]               decode_k;
  logic [1:0]               decode_beat;
  logic [RAW_LLR_BITS-1:0]  llr [CODEWORDS];

  // Bits at the view position. The view sits lag bits past the base, and the
  // four local words from the base word cover the view and the next one. A
  // word arriving in this cycle is used at once, which saves a cycle at the
  // start of every group. A word taken from the queue is used from the next
  // cycle, which keeps the queue read off this path.
  assign offset = 7'(base_bit) + 7'(lag);
  assign slide = busy && offset[6];

  // Word requests. The index compares use registers only, so that the read
  // response and the group dispatch reach just a few gates here.
  assign load_word = load_start[STREAM_BITS-1:6];
  assign offer_hit = busy ? more && offer_index == next_word : offer_index == load_word;
  assign arrive_hit = busy ? more && arrive_match : arrive_index == load_word;
  assign want_offer = offer_valid && offer_hit && (busy || load_valid);
  assign want_arrive = arrive_valid && arrive_hit && (busy || load_valid);
  assign want = want_offer || want_arrive;
  assign arrive_next = arrive_valid && arrive_match && busy && more;
  assign take_data = arrive_hit ? arrive_data : offer_data;
  assign take = want && (!busy || count != 3'(LOCAL_WORDS) || slide);
  assign offer_held = offer_valid && busy && more && offer_index == next_word && count == 3'(LOCAL_WORDS) && !slide;

  // The slot past the last local word holds no data, so the arriving word
  // can stand in it whether it is valid or not. The bits present say what
  // the view may use.
  always_comb begin
    for (int j = 0; j < LOCAL_WORDS; j++) begin
      if (count == 3'(j)) begin
        local_bits[j*WORD_BITS +: WORD_BITS] = arrive_data;
      end else begin
        local_bits[j*WORD_BITS +: WORD_BITS] = words[j];
      end
    end
  end

  // Largest step first, so that every stage is only as wide as what is left
  always_comb begin
    logic [LOCAL_WORDS*WORD_BITS-1:0] shifted;
    shifted = local_bits;
    for (int b = 6; b >= 0; b--) begin
      if (offset[b]) begin
        shifted = shifted >> (1 << b);
      end
    end
    current = shifted[CURRENT_BITS-1:0];
  end

  // Bits present. The view needs 48 bits, and a step also needs the 48 after
  // them for the next view. A group whose words are all in needs no more.
  assign present = count + 3'(arrive_next);
  assign group_in = !more || (arrive_next && last_next);
  assign view_ok = group_in || {present, 6'd0} >= 9'(offset) + 9'(VIEW_BITS);
  assign next_ok = group_in || {present, 6'd0} >= 9'(offset) + 9'(CURRENT_BITS);
  assign beat_ok = {present, 6'd0} >= 9'(offset) + 9'(BEAT_BITS);

  // Word pointers. An idle decoder follows the window's group pointer, so
  // that a load needs no more than the take. The word comparisons for the
  // next cycle are registered, because the arriving word feeds the view
  // through them, and they are made for both outcomes of the take.
  always_comb begin
    if (!busy) begin
      word_base = load_word;
      word_bound = load_word + 12'd4;
    end else begin
      word_base = next_word;
      word_bound = last_word;
    end
    next_word_d = word_base + 12'(take);
    last_word_d = (busy && last_valid) ? last_word_in : word_bound;
  end

  // Words taken past the body start, for the compare with the last word in
  // the cycle after dispatch. At most two are taken by then.
  assign span_base = word_base[2:0] - load_word[2:0];

  always_ff @(posedge clk) begin
    if (!busy) begin
      count <= 3'(take);
    end else begin
      count <= count - 3'(slide) + 3'(take);
    end
    next_word <= next_word_d;
    last_word <= last_word_d;
    if (take) begin
      arrive_match <= arrive_index + 12'(arrive_valid) == word_base + 12'd1;
    end else begin
      arrive_match <= arrive_index + 12'(arrive_valid) == word_base;
    end
    if (busy && last_valid) begin
      if (take) begin
        more <= span_base + 3'd1 <= last_span;
        last_next <= span_base + 3'd1 == last_span;
      end else begin
        more <= span_base <= last_span;
        last_next <= span_base == last_span;
      end
    end else if (take) begin
      more <= word_base + 12'd1 <= word_bound;
      last_next <= word_base + 12'd1 == word_bound;
    end else begin
      more <= word_base <= word_bound;
      last_next <= word_base == word_bound;
    end
  end

  // Local words, dropped from the bottom as the base passes them. Every
  // write goes to the slot past the last local word, so it needs no take.
  always_ff @(posedge clk) begin
    for (int j = 0; j < LOCAL_WORDS; j++) begin
      if (!busy) begin
        if (j == 0) begin
          words[j] <= take_data;
        end
      end else if (slide) begin
        if (count == 3'(j + 1) || j == LOCAL_WORDS - 1) begin
          words[j] <= take_data;
        end else begin
          words[j] <= words[(j+1) % LOCAL_WORDS];
        end
      end else if (count == 3'(j)) begin
        words[j] <= take_data;
      end
    end
  end

  // Speculative codeword lengths
  always_comb begin
    for (int i = 0; i <= LAST_START; i++) begin
      logic ones;
      logic tail_zero;
      length_hot[i] = '0;
      ones = 1'b1;
      for (int q = 0; q < PREFIX_LIMIT; q++) begin
        if (q == 0) begin
          // A zero magnitude carries no sign bit
          tail_zero = 1'b1;
          for (int k = 0; k <= K_MAX; k++) begin
            if (k > 0) begin
              tail_zero = tail_zero & ~view[i+k];
            end
            length_hot[i][1+k] = length_hot[i][1+k] | (~view[i] & k_hot[k] & tail_zero);
            length_hot[i][2+k] = length_hot[i][2+k] | (~view[i] & k_hot[k] & ~tail_zero);
          end
        end else begin
          for (int k = 0; k <= K_MAX; k++) begin
            if (q + 2 + k <= MAX_CODEWORD_BITS) begin
              length_hot[i][q+2+k] = length_hot[i][q+2+k] | (ones & ~view[i+q] & k_hot[k]);
            end
          end
        end
        ones = ones & view[i+q];
      end
      length_hot[i][MAX_CODEWORD_BITS] = length_hot[i][MAX_CODEWORD_BITS] | ones;
    end
  end

  // Codeword starts
  always_comb begin
    start_hot[0] = '0;
    start_hot[0][0] = 1'b1;
    for (int n = 0; n < CODEWORDS; n++) begin
      start_hot[n+1] = '0;
      for (int i = n; i <= n * MAX_CODEWORD_BITS; i++) begin
        for (int d = 1; d <= MAX_CODEWORD_BITS; d++) begin
          start_hot[n+1][i+d] = start_hot[n+1][i+d] | (start_hot[n][i] & length_hot[i][d]);
        end
      end
    end
  end

  always_comb begin
    for (int n = 1; n <= CODEWORDS; n++) begin
      start_code[n] = '0;
      for (int t = n; t <= n * MAX_CODEWORD_BITS; t++) begin
        start_code[n] = start_code[n] | ({6{start_hot[n][t]}} & 6'(t));
      end
    end
  end

  // Next view from the end of the fourth codeword, or the same position
  // again while the decoder waits. The step gates the bits rather than the
  // late codeword ends.
  assign step_current = step ? current : '0;

  always_comb begin
    next_view = step ? '0 : current[VIEW_BITS-1:0];
    for (int t = 1; t <= LAST_END; t++) begin
      next_view = next_view | ({VIEW_BITS{start_hot[CODEWORDS][t]}} & step_current[t +: VIEW_BITS]);
    end
  end

  // Steps. A coded step fills half a beat register and a raw step a whole
  // one, so each waits for its beat register to be taken.
  assign loading = load_valid && load_ready;
  assign load_ready = !busy;
  assign step = busy && !raw && view_valid && (half[0] || !full[half[2:1]]);
  assign raw_write = busy && raw && !full[half[1:0]];
  assign raw_step = raw_write && beat_ok;
  assign last_step = raw ? raw_step && half[1:0] == 2'd3 : step && half == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (loading) begin
      busy <= 1'b1;
    end else if (last_step) begin
      busy <= 1'b0;
    end
  end

  // An idle decoder takes the group fields in every cycle, so that only the
  // busy flag waits for the dispatch
  always_ff @(posedge clk) begin
    if (!busy) begin
      raw <= load_k == 3'(K_RAW);
      k_code <= load_k;
      for (int k = 0; k <= K_MAX; k++) begin
        k_hot[k] <= load_k == 3'(k);
      end
      half <= '0;
      base_word <= load_word;
      base_bit <= load_start[5:0];
      lag <= '0;
      view_valid <= 1'b0;
    end else begin
      if (step || raw_step) begin
        half <= half + 3'd1;
      end
      base_word <= base_word + 12'(slide);
      base_bit <= offset[5:0];
      if (step) begin
        lag <= start_code[CODEWORDS];
      end else if (raw_step) begin
        lag <= 6'(BEAT_BITS);
      end else begin
        lag <= '0;
      end
      view_valid <= !raw && (step ? next_ok : view_ok);
    end
    view <= next_view;
  end

  // Codeword starts are registered with the bits they point into
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      decode_view <= view;
      decode_start <= {start_code[3], start_code[2], start_code[1]};
      decode_half <= half;
      decode_k <= k_code;
    end
  end

  // Magnitude and sign
  always_comb begin
    for (int n = 0; n < CODEWORDS; n++) begin
      logic [MAX_CODEWORD_BITS-1:0] field;
      logic [2:0] quotient;
      logic [MAX_CODEWORD_BITS-1:0] rest;
      logic [5:0] low_mask;
      logic [MAG_BITS-1:0] magnitude;
      logic sign;
      logic [VIEW_BITS-1:0] shifted;
      shifted = decode_view;
      if (n > 0) begin
        for (int b = 5; b >= 0; b--) begin
          if (decode_start[(n-1)*6+b]) begin
            shifted = shifted >> (1 << b);
          end
        end
      end
      field = shifted[MAX_CODEWORD_BITS-1:0];
      if (!field[0]) begin
        quotient = 3'd0;
      end else if (!field[1]) begin
        quotient = 3'd1;
      end else if (!field[2]) begin
        quotient = 3'd2;
      end else if (!field[3]) begin
        quotient = 3'd3;
      end else begin
        quotient = 3'd4;
      end
      rest = field >> (quotient + 3'd1);
      low_mask = (6'd1 << decode_k) - 6'd1;
      magnitude = MAG_BITS'((6'(quotient) << decode_k) | (rest[5:0] & low_mask));
      sign = rest[4'(decode_k)] & (magnitude != '0);
      if (&field[PREFIX_LIMIT-1:0]) begin
        magnitude = field[PREFIX_LIMIT +: MAG_BITS];
        sign = field[PREFIX_LIMIT+MAG_BITS];
      end
      llr[n] = {sign, magnitude};
    end
  end

  // Beat registers. A raw beat is written until it is complete, which keeps
  // the read response off the enables of its 56 flops.
  assign decode_beat = decode_half[2:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      for (int b = 0; b < GROUP_BEATS; b++) begin
        if ((raw_step && half[1:0] == 2'(b)) || (decode_valid && decode_half[0] && decode_beat == 2'(b))) begin
          full[b] <= 1'b1;
        end else if (beat_take[b]) begin
          full[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < GROUP_BEATS; b++) begin
      if (raw_write && half[1:0] == 2'(b)) begin
        beat[b] <= current[BEAT_BITS-1:0];
      end else if (decode_valid && decode_beat == 2'(b)) begin
        if (decode_half[0]) begin
          beat[b][HALF_BITS +: HALF_BITS] <= {llr[3], llr[2], llr[1], llr[0]};
        end else begin
          beat[b][0 +: HALF_BITS] <= {llr[3], llr[2], llr[1], llr[0]};
        end
      end
    end
  end

  assign beat_full = full;

  always_comb begin
    for (int b = 0; b < GROUP_BEATS; b++) begin
      beat_data[b*BEAT_BITS +: BEAT_BITS] = beat[b];
    end
  end

endmodule
