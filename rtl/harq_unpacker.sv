// Lane unpacker
//
// The unpacker reads the old copy of a combining codeblock and hands its LLRs
// to the combiner a beat at a time. The fetcher walks the page chain and reads
// the words in stream order into the window queue, the window parses the group
// headers and deals the groups to three decoders in turn, and the beats leave
// the decoders in group order. The next codeblock can start in the cycle that takes
// the last beat of the one before.
module harq_unpacker
  import harq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Start of a combining codeblock
  input  logic                       start_valid,
  output logic                       start_ready,
  input  logic [PAGE_ID_BITS-1:0]    start_head,
  input  logic [GROUPS_BITS-1:0]     start_groups,
  input  logic [STREAM_BITS-1:0]     start_length,

  // Stored beats to the combiner
  output logic                       beat_valid,
  input  logic                       beat_ready,
  output logic [BEAT_LLRS-1:0]       beat_sign,
  output logic [BEAT_LLRS*MAG_BITS-1:0] beat_mag,

  // Word reads in lane or pool pages
  output logic                       rd_valid,
  input  logic                       rd_ready,
  output logic [PAGE_ID_BITS-1:0]    rd_page,
  output logic [5:0]                 rd_word,
  input  logic                       rd_resp_valid,
  input  logic [WORD_BITS-1:0]       rd_resp_data,

  // Link reads of the old chain
  output logic                       link_valid,
  input  logic                       link_ready,
  output logic [PAGE_ID_BITS-1:0]    link_page,
  input  logic                       link_resp_valid,
  input  logic [PAGE_ID_BITS-1:0]    link_resp_next,

  // Freed old pages
  output logic                       free_valid,
  input  logic                       free_ready,
  output logic [PAGE_ID_BITS-1:0]    free_page
);

  localparam int SLOTS = 3;
  localparam int QUEUE_WORDS = 16;
  localparam int BEAT_BITS = BEAT_LLRS * RAW_LLR_BITS;

  logic                          busy;
  logic                          start;

  logic                          word_valid;
  logic [WORD_BITS-1:0]          word_data;
  logic                          word_free;
  logic                          end_known;
  logic [11:0]                   end_word;
  logic                          page_done;
  logic                          done;

  logic                          offer_valid;
  logic [11:0]                   offer_index;
  logic [WORD_BITS-1:0]          offer_data;
  logic [SLOTS-1:0]              offer_held;
  logic [11:0]                   arrive_index;
  logic [SLOTS-1:0]              load_valid;
  logic [SLOTS-1:0]              load_ready;
  logic [2:0]                    load_k;
  logic [STREAM_BITS-1:0]        load_start;
  logic [SLOTS-1:0]              last_valid;
  logic [11:0]                   last_word;
  logic [2:0]                    last_span;
  logic [SLOTS*GROUP_BEATS-1:0]  slot_full;
  logic [GROUP_BEATS*BEAT_BITS-1:0] slot_data [SLOTS];
  logic [SLOTS*GROUP_BEATS-1:0]  slot_take;

  logic [SLOTS*GROUP_BEATS-1:0]  out_select;
  logic [BEATS_BITS-1:0]         out_left;
  logic [BEAT_BITS-1:0]          out_data;
  logic                          out_take;
  logic                          last_take;

  // One codeblock at a time. The next one can start with the last beat of the
  // one before, because by then every decoder is idle and the stream is in.
  assign last_take = out_take && out_left == BEATS_BITS'(1);
  assign start_ready = !busy || last_take;
  assign start = start_valid && start_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (last_take) begin
      busy <= 1'b0;
    end
  end

  // Every read in flight holds a place in the window queue
  harq_unpack_fetch #(
    .STORE_WORDS(QUEUE_WORDS)
  ) u_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .start_head     (start_head),
    .start_length   (start_length),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_page        (rd_page),
    .rd_word        (rd_word),
    .rd_resp_valid  (rd_resp_valid),
    .rd_resp_data   (rd_resp_data),
    .link_valid     (link_valid),
    .link_ready     (link_ready),
    .link_page      (link_page),
    .link_resp_valid(link_resp_valid),
    .link_resp_next (link_resp_next),
    .free_valid     (free_valid),
    .free_ready     (free_ready),
    .free_page      (free_page),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_free      (word_free),
    .end_known      (end_known),
    .end_word       (end_word),
    .page_done      (page_done),
    .done           (done)
  );

  harq_unpack_window #(
    .SLOTS      (SLOTS),
    .QUEUE_WORDS(QUEUE_WORDS)
  ) u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .start_groups  (start_groups),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_free     (word_free),
    .end_known     (end_known),
    .end_word      (end_word),
    .page_done     (page_done),
    .done          (done),
    .offer_valid   (offer_valid),
    .offer_index   (offer_index),
    .offer_data    (offer_data),
    .offer_held    (offer_held),
    .arrive_index  (arrive_index),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_k        (load_k),
    .load_start    (load_start),
    .last_valid    (last_valid),
    .last_word     (last_word),
    .last_span     (last_span)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    harq_unpack_decoder u_decoder (
      .clk           (clk),
      .rst_n         (rst_n),
      .offer_valid   (offer_valid),
      .offer_index   (offer_index),
      .offer_data    (offer_data),
      .offer_held    (offer_held[s]),
      .arrive_valid  (word_valid),
      .arrive_index  (arrive_index),
      .arrive_data   (word_data),
      .load_valid    (load_valid[s]),
      .load_ready    (load_ready[s]),
      .load_k        (load_k),
      .load_start    (load_start),
      .last_valid    (last_valid[s]),
      .last_word_in  (last_word),
      .last_span     (last_span),
      .beat_full     (slot_full[s*GROUP_BEATS +: GROUP_BEATS]),
      .beat_data     (slot_data[s]),
      .beat_take     (slot_take[s*GROUP_BEATS +: GROUP_BEATS])
    );
  end

  // Beats leave in group order, so group g comes from slot g mod 3. A
  // one-hot pointer picks the beat register, which keeps the index decode
  // off the path into the combiner.
  assign beat_valid = busy && (slot_full & out_select) != '0;
  assign out_take = beat_valid && beat_ready;
  assign slot_take = out_take ? out_select : '0;

  always_comb begin
    out_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < GROUP_BEATS; b++) begin
        out_data = out_data | ({BEAT_BITS{out_select[s*GROUP_BEATS + b]}} & slot_data[s][b*BEAT_BITS +: BEAT_BITS]);
      end
    end
    for (int i = 0; i < BEAT_LLRS; i++) begin
      beat_mag[i*MAG_BITS +: MAG_BITS] = out_data[i*RAW_LLR_BITS +: MAG_BITS];
      beat_sign[i] = out_data[i*RAW_LLR_BITS + MAG_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      out_select <= (SLOTS*GROUP_BEATS)'(1);
      out_left <= BEATS_BITS'({start_groups, 2'b00});
    end else if (out_take) begin
      out_select <= {out_select[SLOTS*GROUP_BEATS-2:0], out_select[SLOTS*GROUP_BEATS-1]};
      out_left <= out_left - BEATS_BITS'(1);
    end
  end

endmodule
