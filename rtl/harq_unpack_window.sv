// Stream word queue, group header parser and group dispatch
//
// Stream words wait in a queue, and the oldest one is offered to the decoders
// until every decoder whose group covers it has taken it. A decoder can also
// take a word as it arrives. The parser reads the header at the group pointer
// as soon as its bits are in and deals the group to the next decoder in turn.
// A word leaves the queue once it is taken and the parser is past it.
module harq_unpack_window
  import harq_pkg::*;
#(
  parameter int SLOTS = 3,
  parameter int QUEUE_WORDS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Codeblock start
  input  logic                   start,
  input  logic [GROUPS_BITS-1:0] start_groups,

  // Stream words in order
  input  logic                   word_valid,
  input  logic [WORD_BITS-1:0]   word_data,
  output logic                   word_free,

  // End of the stream as far as parsed
  output logic                   end_known,
  output logic [11:0]            end_word,
  output logic                   page_done,
  output logic                   done,

  // Oldest word to the decoders
  output logic                   offer_valid,
  output logic [11:0]            offer_index,
  output logic [WORD_BITS-1:0]   offer_data,
  input  logic [SLOTS-1:0]       offer_held,
  output logic [11:0]            arrive_index,

  // Decoder slots
  output logic [SLOTS-1:0]       load_valid,
  input  logic [SLOTS-1:0]       load_ready,
  output logic [2:0]             load_k,
  output logic [STREAM_BITS-1:0] load_start,
  output logic [SLOTS-1:0]       last_valid,
  output logic [11:0]            last_word,
  output logic [2:0]             last_span
);

  localparam int INDEX_BITS = $clog2(QUEUE_WORDS);

  logic [WORD_BITS-1:0]     words [QUEUE_WORDS];
  logic [11:0]              word_count;
  logic                     pop;

  logic                     parsing;
  logic                     fetching;
  logic [STREAM_BITS-1:0]   group_start;
  logic [11:0]              group_word;
  logic [GROUPS_BITS-1:0]   group_index;
  logic [GROUPS_BITS-1:0]   group_last;
  logic [1:0]               slot;

  logic [11:0]              count_next;
  logic [STREAM_BITS-1:0]   group_start_next;
  logic [STREAM_BITS-1:0]   pointer_next;
  logic [11:0]              pointer_word;
  logic                     first_stored;
  logic                     first_arriving;
  logic                     second_stored;
  logic                     second_arriving;

  logic [WORD_BITS-1:0]     header_word [2];
  logic [GROUP_HEADER_BITS-1:0] header;
  logic [2:0]               header_k;
  logic [9:0]               header_length;
  logic                     raw;
  logic                     header_both;
  logic                     header_first;
  logic                     header_in;
  logic                     dispatch;
  logic                     last_group;
  logic [9:0]               group_bits;
  logic                     pending;
  logic                     pending_last;
  logic [9:0]               pending_bits;
  logic [9:0]               pending_span;
  logic [2:0]               span_words;
  logic [STREAM_BITS-1:0]   group_end;

  // Queue, written in stream order and read from the oldest word
  always_ff @(posedge clk) begin
    if (word_valid) begin
      words[word_count[INDEX_BITS-1:0]] <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      offer_index <= '0;
    end else if (start) begin
      word_count <= '0;
      offer_index <= '0;
    end else begin
      word_count <= count_next;
      offer_index <= offer_index + 12'(pop);
    end
  end

  // The arriving word is offered straight from the port when the queue is
  // empty, and headers are read from it in the same way. Word counts are
  // compared with and without the arriving word, to keep an adder off the
  // read response path.
  assign arrive_index = word_count;
  assign offer_valid = offer_index != word_count || word_valid;
  assign offer_data = (offer_index == word_count) ? word_data : words[offer_index[INDEX_BITS-1:0]];

  assign group_word = group_start[STREAM_BITS-1:6];
  assign pop = offer_valid && (!parsing || offer_index < (pending ? group_end[STREAM_BITS-1:6] : group_word)) && offer_held == '0;
  assign word_free = fetching && pop;
  assign page_done = fetching && pop && offer_index[5:0] == 6'd63;

  // Body start and the places of the two header words, computed a cycle
  // ahead from the next group pointer and word count. This keeps the
  // pointer adders and the compares off the path from the read response to
  // the decoders. The codeblock start picks the reset values last, because
  // it depends on the combiner taking the last beat of the codeblock before.
  assign pointer_next = pending ? group_end : group_start;
  assign pointer_word = pointer_next[STREAM_BITS-1:6];
  assign group_start_next = start ? '0 : pointer_next;
  assign count_next = word_count + 12'(word_valid);

  always_ff @(posedge clk) begin
    if (start) begin
      load_start <= STREAM_BITS'(GROUP_HEADER_BITS);
      first_stored <= 1'b0;
      first_arriving <= 1'b1;
      second_stored <= 1'b0;
      second_arriving <= 1'b0;
    end else begin
      load_start <= pointer_next + STREAM_BITS'(GROUP_HEADER_BITS);
      first_stored <= count_next > pointer_word;
      first_arriving <= count_next == pointer_word;
      second_stored <= count_next > pointer_word + 12'd1;
      second_arriving <= count_next == pointer_word + 12'd1;
    end
  end

  // Header at the group pointer. Only the low bits of the second word can
  // hold part of it.
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic [INDEX_BITS-1:0] index;
      index = group_word[INDEX_BITS-1:0] + INDEX_BITS'(j);
      if (j == 0 ? first_arriving : second_arriving) begin
        header_word[j] = word_data;
      end else begin
        header_word[j] = words[index];
      end
    end
  end

  always_comb begin
    logic [WORD_BITS+GROUP_HEADER_BITS-2:0] shifted;
    shifted = {header_word[1][GROUP_HEADER_BITS-2:0], header_word[0]};
    for (int b = 5; b >= 0; b--) begin
      if (group_start[b]) begin
        shifted = shifted >> (1 << b);
      end
    end
    header = shifted[GROUP_HEADER_BITS-1:0];
  end

  assign header_k = header[2:0];
  assign header_length = header[GROUP_HEADER_BITS-1:3];
  assign raw = header_k == 3'(K_RAW);
  assign header_both = second_stored || (word_valid && second_arriving);
  assign header_first = first_stored || (word_valid && first_arriving);
  assign header_in = parsing && !pending && (header_both || (header_first && group_start[5:0] <= 6'(WORD_BITS - GROUP_HEADER_BITS)));
  assign last_group = group_index == group_last;

  // A raw group is always 224 bits long, whatever its length field says
  assign group_bits = 10'(GROUP_HEADER_BITS) + (raw ? 10'(RAW_BODY_BITS) : header_length);

  // Dispatch to the slots in turn
  assign dispatch = header_in && load_ready[slot];
  assign load_k = header_k;

  always_comb begin
    load_valid = '0;
    load_valid[slot] = header_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parsing <= 1'b0;
    end else if (start) begin
      parsing <= 1'b1;
    end else if (dispatch && last_group) begin
      parsing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group_index <= '0;
      group_last <= start_groups - GROUPS_BITS'(1);
      slot <= '0;
    end else if (dispatch) begin
      group_index <= group_index + GROUPS_BITS'(1);
      slot <= (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
    end
  end

  // The group end is added up in the cycle after dispatch, which keeps the
  // header read and the adder apart. The parser waits that cycle, so it
  // takes at most a group every two cycles, against one every four at the
  // beat rate. The decoder learns its last word in the same cycle.
  assign group_end = group_start + STREAM_BITS'(pending_bits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      last_valid <= '0;
    end else begin
      pending <= dispatch;
      last_valid <= dispatch ? load_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      pending_bits <= group_bits;
      pending_span <= group_bits - 10'd1;
      pending_last <= last_group;
    end
  end

  always_ff @(posedge clk) begin
    group_start <= group_start_next;
  end

  // The last word comes from an adder of its own rather than from the group
  // end less one. The decoders compare their word pointers in the cycle
  // after dispatch with the words from the body start to the last word,
  // which take only the low bits of the group start.
  assign last_word = 12'((group_start + STREAM_BITS'(pending_span)) >> 6);
  assign span_words = 3'((9'(group_start[5:0]) + 9'(pending_span)) >> 6);
  assign last_span = span_words - 3'(group_start[5:0] >= 6'(WORD_BITS - GROUP_HEADER_BITS));

  // End of the stream, known once the last group end is added up. The
  // fetcher is done when the word holding the last bit is in.
  always_ff @(posedge clk) begin
    if (start) begin
      end_known <= 1'b0;
      end_word <= '0;
    end else if (pending && pending_last) begin
      end_known <= 1'b1;
      end_word <= last_word;
    end
  end

  assign done = fetching && end_known && (word_count > end_word || (word_valid && word_count == end_word));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching <= 1'b0;
    end else if (start) begin
      fetching <= 1'b1;
    end else if (done) begin
      fetching <= 1'b0;
    end
  end

endmodule
