// Lane partition.
// Beats pass the input register, the combiner and the output register, three
// edges in all, while the encoder and packer store the combined copy behind
// them. The unpacker reads the old copy of a combining codeblock through the
// bank interface, which also owns the shared page, link and pool ports. Every
// input is registered on arrival, and a ready input goes only into a flop.
module harq_lane
  import harq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Codeblock stream from the crossbar
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic                     in_header,
  input  logic                     in_last,
  input  logic [1:0]               in_channel,
  input  logic [IN_BEAT_BITS-1:0]  in_llr,

  // Descriptor read at the header, and write-back at the end
  input  logic                     desc_rd_combine,
  input  logic [ID_BITS-1:0]       desc_rd_id,
  input  logic [DESC_BITS-1:0]     desc_rd_word,
  output logic                     desc_wb_valid,
  input  logic                     desc_wb_ready,
  output logic [ID_BITS-1:0]       desc_wb_id,
  output logic [DESC_BITS-1:0]     desc_wb_word,

  // Combined beats to the output gather
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [OUT_BEAT_BITS-1:0] out_llr,
  output logic [1:0]               out_channel,
  output logic                     out_first,
  output logic                     out_last,
  output logic [BEATS_BITS-1:0]    out_beats,

  // Page allocation
  output logic                     page_req_valid,
  input  logic                     page_req_ready,
  output logic                     page_req_pool,
  input  logic                     page_grant_valid,
  input  logic                     page_grant_none,
  input  logic [PAGE_ID_BITS-1:0]  page_grant_page,
  input  logic                     page_own_avail,
  input  logic                     page_pool_avail,

  // Page free
  output logic                     page_free_valid,
  input  logic                     page_free_ready,
  output logic [PAGE_ID_BITS-1:0]  page_free_page,

  // Link table
  output logic                     page_link_valid,
  input  logic                     page_link_ready,
  output logic                     page_link_write,
  output logic [PAGE_ID_BITS-1:0]  page_link_page,
  output logic [PAGE_ID_BITS-1:0]  page_link_next,
  input  logic                     page_link_resp_valid,
  input  logic [PAGE_ID_BITS-1:0]  page_link_resp_next,

  // Overflow pool: writes on pool_req_, reads on pool_rd_ with their data
  // on pool_resp_
  output logic                     pool_req_valid,
  input  logic                     pool_req_ready,
  output logic                     pool_req_write,
  output logic [3:0]               pool_req_page,
  output logic [5:0]               pool_req_word,
  output logic [WORD_BITS-1:0]     pool_req_wdata,
  input  logic                     pool_req_done,
  output logic                     pool_rd_valid,
  input  logic                     pool_rd_ready,
  output logic [3:0]               pool_rd_page,
  output logic [5:0]               pool_rd_word,
  input  logic                     pool_resp_valid,
  input  logic [WORD_BITS-1:0]     pool_resp_rdata,

  // Scan
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [LANE_CHAINS-1:0]   scan_in,
  output logic [LANE_CHAINS-1:0]   scan_out
);

  // Reset register
  // The reset port feeds this flop alone, and every unit, the unpacker
  // included, leaves reset one edge after the port.
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // Lane input register
  // The descriptor fields and the LLRs are registered side by side, so that
  // in_header selects between them only behind the register.
  localparam int DESC_FIELD_BITS = 1 + ID_BITS + PAGE_ID_BITS + STREAM_BITS + GROUPS_BITS + ACC_BITS + CNT_BITS + TX_BITS;
  localparam int INPUT_BITS = 4 + IN_BEAT_BITS + DESC_FIELD_BITS;

  logic [INPUT_BITS-1:0]      input_data;
  logic                       input_valid;
  logic                       input_ready;
  logic                       input_header;
  logic                       input_last;
  logic [1:0]                 input_channel;
  logic [IN_BEAT_BITS-1:0]    input_llr;
  logic                       input_combine;
  logic [ID_BITS-1:0]         input_id;
  logic [PAGE_ID_BITS-1:0]    input_head;
  logic [STREAM_BITS-1:0]     input_length;
  logic [GROUPS_BITS-1:0]     input_groups;
  logic [ACC_BITS-1:0]        input_acc;
  logic [CNT_BITS-1:0]        input_cnt;
  logic [TX_BITS-1:0]         input_tx;

  harq_lane_skid #(
    .WIDTH(INPUT_BITS)
  ) u_input (
    .clk      (clk),
    .rst_n    (lane_rst_n),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  ({in_header,
                in_last,
                in_channel,
                in_llr,
                desc_rd_combine,
                desc_rd_id,
                desc_rd_word[DESC_HEAD_LSB +: PAGE_ID_BITS],
                desc_rd_word[DESC_STREAM_LSB +: STREAM_BITS],
                desc_rd_word[DESC_GROUPS_LSB +: GROUPS_BITS],
                desc_rd_word[DESC_ACC_LSB +: ACC_BITS],
                desc_rd_word[DESC_CNT_LSB +: CNT_BITS],
                desc_rd_word[DESC_TX_LSB +: TX_BITS]}),
    .out_valid(input_valid),
    .out_ready(input_ready),
    .out_data (input_data)
  );

  assign {input_header,
          input_last,
          input_channel,
          input_llr,
          input_combine,
          input_id,
          input_head,
          input_length,
          input_groups,
          input_acc,
          input_cnt,
          input_tx} = input_data;

  // Combiner
  logic                          start_valid;
  logic                          start_ready;
  logic [PAGE_ID_BITS-1:0]       start_head;
  logic [GROUPS_BITS-1:0]        start_groups;
  logic [STREAM_BITS-1:0]        start_length;
  logic                          beat_valid;
  logic                          beat_ready;
  logic [BEAT_LLRS-1:0]          beat_sign;
  logic [BEAT_LLRS*MAG_BITS-1:0] beat_mag;
  logic                          out_room;
  logic                          enc_room;
  logic                          info_room;
  logic                          comb_valid;
  logic                          comb_move;
  logic                          comb_header;
  logic                          comb_first;
  logic                          comb_last;
  logic                          comb_group_zero;
  logic [1:0]                    comb_beat;
  logic [1:0]                    comb_channel;
  logic [BEATS_BITS-1:0]         comb_beats;
  logic [BEAT_LLRS-1:0]          comb_sign;
  logic [BEAT_LLRS*MAG_BITS-1:0] comb_mag;
  logic                          encoder_room;

  harq_combiner u_combiner (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .in_valid       (input_valid),
    .in_ready       (input_ready),
    .in_header      (input_header),
    .in_last        (input_last),
    .in_channel     (input_channel),
    .in_llr         (input_llr),
    .in_combine     (input_combine),
    .in_id          (input_id),
    .in_head        (input_head),
    .in_groups      (input_groups),
    .in_length      (input_length),
    .in_acc         (input_acc),
    .in_cnt         (input_cnt),
    .in_tx          (input_tx),
    .start_valid    (start_valid),
    .start_ready    (start_ready),
    .start_head     (start_head),
    .start_groups   (start_groups),
    .start_length   (start_length),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_sign      (beat_sign),
    .beat_mag       (beat_mag),
    .out_room       (out_room),
    .enc_room       (enc_room),
    .comb_valid     (comb_valid),
    .comb_move      (comb_move),
    .comb_header    (comb_header),
    .comb_first     (comb_first),
    .comb_last      (comb_last),
    .comb_group_zero(comb_group_zero),
    .comb_beat      (comb_beat),
    .comb_channel   (comb_channel),
    .comb_beats     (comb_beats),
    .comb_sign      (comb_sign),
    .comb_mag       (comb_mag)
  );

  assign enc_room = encoder_room && info_room;

  // Lane output register
  logic [OUT_BEAT_BITS-1:0] comb_llr;
  logic [OUT_BEAT_BITS+BEATS_BITS+3:0] out_data;

  always_comb begin
    for (int i = 0; i < BEAT_LLRS; i++) begin
      logic [LLR_OUT_BITS-1:0] size;
      size = {1'b0, comb_mag[i*MAG_BITS +: MAG_BITS]};
      comb_llr[i*LLR_OUT_BITS +: LLR_OUT_BITS] = comb_sign[i] ? -size : size;
    end
  end

  harq_lane_sender #(
    .WIDTH(OUT_BEAT_BITS + BEATS_BITS + 4)
  ) u_output (
    .clk      (clk),
    .rst_n    (lane_rst_n),
    .in_valid (comb_move && !comb_header),
    .in_ready (out_room),
    .in_data  ({comb_llr, comb_channel, comb_first, comb_last, comb_beats}),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data)
  );

  assign {out_llr, out_channel, out_first, out_last, out_beats} = out_data;

  // Statistics and encoder
  logic                                   code_valid;
  logic                                   code_ready;
  logic                                   code_start;
  logic                                   code_end;
  logic                                   code_header_valid;
  logic [GROUP_HEADER_BITS-1:0]           code_header;
  logic [BEAT_LLRS*MAX_CODEWORD_BITS-1:0] code_codeword;
  logic [BEAT_LLRS*4-1:0]                 code_length;
  logic                                   final_valid;
  logic [ACC_BITS-1:0]                    final_acc;
  logic [CNT_BITS-1:0]                    final_cnt;

  harq_encoder u_encoder (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .in_valid        (comb_move),
    .in_header       (comb_header),
    .in_last         (comb_last),
    .in_group_zero   (comb_group_zero),
    .in_beat         (comb_beat),
    .in_sign         (comb_sign),
    .in_mag          (comb_mag),
    .in_room         (encoder_room),
    .out_valid       (code_valid),
    .out_ready       (code_ready),
    .out_start       (code_start),
    .out_end         (code_end),
    .out_header_valid(code_header_valid),
    .out_header      (code_header),
    .out_codeword    (code_codeword),
    .out_length      (code_length),
    .final_valid     (final_valid),
    .final_acc       (final_acc),
    .final_cnt       (final_cnt)
  );

  // Packer
  logic                    word_room;
  logic                    word0_valid;
  logic                    word1_valid;
  logic [WORD_BITS-1:0]    word0_data;
  logic [WORD_BITS-1:0]    word1_data;
  logic [PAGE_ID_BITS-1:0] word0_page;
  logic [PAGE_ID_BITS-1:0] word1_page;
  logic [5:0]              word0_index;
  logic [5:0]              word1_index;
  logic                    word_gen;
  logic                    pack_link_valid;
  logic                    pack_link_ready;
  logic [PAGE_ID_BITS-1:0] pack_link_page;
  logic [PAGE_ID_BITS-1:0] pack_link_next;
  logic                    pack_link_gen;
  logic                    pack_free_valid;
  logic                    pack_free_ready;
  logic [PAGE_ID_BITS-1:0] pack_free_page;
  logic                    bank_done;
  logic                    bank_done_gen;
  logic                    pool_done;
  logic                    pool_done_gen;
  logic                    link_done;
  logic                    link_done_gen;
  logic                    request_valid;
  logic                    request_ready;
  logic                    request_pool;
  logic                    writeback_valid;
  logic                    writeback_ready;
  logic [ID_BITS-1:0]      writeback_id;
  logic [DESC_BITS-1:0]    writeback_word;

  harq_packer u_packer (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .in_valid        (code_valid),
    .in_ready        (code_ready),
    .in_start        (code_start),
    .in_end          (code_end),
    .in_header_valid (code_header_valid),
    .in_header       (code_header),
    .in_codeword     (code_codeword),
    .in_length       (code_length),
    .final_valid     (final_valid),
    .final_acc       (final_acc),
    .final_cnt       (final_cnt),
    .info_valid      (comb_move && comb_header),
    .info_room       (info_room),
    .info_id         (comb_mag[ACC_BITS+CNT_BITS +: ID_BITS]),
    .info_groups     (comb_mag[ACC_BITS+CNT_BITS+ID_BITS +: GROUPS_BITS]),
    .info_tx         (comb_mag[ACC_BITS+CNT_BITS+ID_BITS+GROUPS_BITS +: TX_BITS]),
    .word_room       (word_room),
    .word0_valid     (word0_valid),
    .word1_valid     (word1_valid),
    .word0_data      (word0_data),
    .word1_data      (word1_data),
    .word0_page      (word0_page),
    .word1_page      (word1_page),
    .word0_index     (word0_index),
    .word1_index     (word1_index),
    .word_gen        (word_gen),
    .link_valid      (pack_link_valid),
    .link_ready      (pack_link_ready),
    .link_page       (pack_link_page),
    .link_next       (pack_link_next),
    .link_gen        (pack_link_gen),
    .free_valid      (pack_free_valid),
    .free_ready      (pack_free_ready),
    .free_page       (pack_free_page),
    .bank_done       (bank_done),
    .bank_done_gen   (bank_done_gen),
    .pool_done       (pool_done),
    .pool_done_gen   (pool_done_gen),
    .link_done       (link_done),
    .link_done_gen   (link_done_gen),
    .page_req_valid  (request_valid),
    .page_req_ready  (request_ready),
    .page_req_pool   (request_pool),
    .page_grant_valid(page_grant_valid),
    .page_grant_none (page_grant_none),
    .page_grant_page (page_grant_page),
    .page_own_avail  (page_own_avail),
    .page_pool_avail (page_pool_avail),
    .desc_wb_valid   (writeback_valid),
    .desc_wb_ready   (writeback_ready),
    .desc_wb_id      (writeback_id),
    .desc_wb_word    (writeback_word)
  );

  // Page request and descriptor write-back stages
  harq_lane_sender #(
    .WIDTH(1)
  ) u_page_request (
    .clk      (clk),
    .rst_n    (lane_rst_n),
    .in_valid (request_valid),
    .in_ready (request_ready),
    .in_data  (request_pool),
    .out_valid(page_req_valid),
    .out_ready(page_req_ready),
    .out_data (page_req_pool)
  );

  harq_lane_sender #(
    .WIDTH(ID_BITS + DESC_BITS)
  ) u_writeback (
    .clk      (clk),
    .rst_n    (lane_rst_n),
    .in_valid (writeback_valid),
    .in_ready (writeback_ready),
    .in_data  ({writeback_id, writeback_word}),
    .out_valid(desc_wb_valid),
    .out_ready(desc_wb_ready),
    .out_data ({desc_wb_id, desc_wb_word})
  );

  // Unpacker
  logic                    unpack_rd_valid;
  logic                    unpack_rd_ready;
  logic [PAGE_ID_BITS-1:0] unpack_rd_page;
  logic [5:0]              unpack_rd_word;
  logic                    unpack_rd_resp_valid;
  logic [WORD_BITS-1:0]    unpack_rd_resp_data;
  logic                    unpack_link_valid;
  logic                    unpack_link_ready;
  logic [PAGE_ID_BITS-1:0] unpack_link_page;
  logic                    unpack_link_resp_valid;
  logic [PAGE_ID_BITS-1:0] unpack_link_resp_next;
  logic                    unpack_free_valid;
  logic                    unpack_free_ready;
  logic [PAGE_ID_BITS-1:0] unpack_free_page;

  harq_unpacker u_unpacker (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .start_valid    (start_valid),
    .start_ready    (start_ready),
    .start_head     (start_head),
    .start_groups   (start_groups),
    .start_length   (start_length),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_sign      (beat_sign),
    .beat_mag       (beat_mag),
    .rd_valid       (unpack_rd_valid),
    .rd_ready       (unpack_rd_ready),
    .rd_page        (unpack_rd_page),
    .rd_word        (unpack_rd_word),
    .rd_resp_valid  (unpack_rd_resp_valid),
    .rd_resp_data   (unpack_rd_resp_data),
    .link_valid     (unpack_link_valid),
    .link_ready     (unpack_link_ready),
    .link_page      (unpack_link_page),
    .link_resp_valid(unpack_link_resp_valid),
    .link_resp_next (unpack_link_resp_next),
    .free_valid     (unpack_free_valid),
    .free_ready     (unpack_free_ready),
    .free_page      (unpack_free_page)
  );

  // Banks and shared ports
  harq_bank_interface u_banks (
    .clk                   (clk),
    .rst_n                 (lane_rst_n),
    .unpack_rd_valid       (unpack_rd_valid),
    .unpack_rd_ready       (unpack_rd_ready),
    .unpack_rd_page        (unpack_rd_page),
    .unpack_rd_word        (unpack_rd_word),
    .unpack_rd_resp_valid  (unpack_rd_resp_valid),
    .unpack_rd_resp_data   (unpack_rd_resp_data),
    .unpack_link_valid     (unpack_link_valid),
    .unpack_link_ready     (unpack_link_ready),
    .unpack_link_page      (unpack_link_page),
    .unpack_link_resp_valid(unpack_link_resp_valid),
    .unpack_link_resp_next (unpack_link_resp_next),
    .unpack_free_valid     (unpack_free_valid),
    .unpack_free_ready     (unpack_free_ready),
    .unpack_free_page      (unpack_free_page),
    .pack_word_room        (word_room),
    .pack_word0_valid      (word0_valid),
    .pack_word1_valid      (word1_valid),
    .pack_word0_data       (word0_data),
    .pack_word1_data       (word1_data),
    .pack_word0_page       (word0_page),
    .pack_word1_page       (word1_page),
    .pack_word0_index      (word0_index),
    .pack_word1_index      (word1_index),
    .pack_word_gen         (word_gen),
    .pack_link_valid       (pack_link_valid),
    .pack_link_ready       (pack_link_ready),
    .pack_link_page        (pack_link_page),
    .pack_link_next        (pack_link_next),
    .pack_link_gen         (pack_link_gen),
    .pack_free_valid       (pack_free_valid),
    .pack_free_ready       (pack_free_ready),
    .pack_free_page        (pack_free_page),
    .bank_done             (bank_done),
    .bank_done_gen         (bank_done_gen),
    .pool_done             (pool_done),
    .pool_done_gen         (pool_done_gen),
    .link_done             (link_done),
    .link_done_gen         (link_done_gen),
    .page_free_valid       (page_free_valid),
    .page_free_ready       (page_free_ready),
    .page_free_page        (page_free_page),
    .page_link_valid       (page_link_valid),
    .page_link_ready       (page_link_ready),
    .page_link_write       (page_link_write),
    .page_link_page        (page_link_page),
    .page_link_next        (page_link_next),
    .page_link_resp_valid  (page_link_resp_valid),
    .page_link_resp_next   (page_link_resp_next),
    .pool_req_valid        (pool_req_valid),
    .pool_req_ready        (pool_req_ready),
    .pool_req_write        (pool_req_write),
    .pool_req_page         (pool_req_page),
    .pool_req_word         (pool_req_word),
    .pool_req_wdata        (pool_req_wdata),
    .pool_req_done         (pool_req_done),
    .pool_rd_valid         (pool_rd_valid),
    .pool_rd_ready         (pool_rd_ready),
    .pool_rd_page          (pool_rd_page),
    .pool_rd_word          (pool_rd_word),
    .pool_resp_valid       (pool_resp_valid),
    .pool_resp_rdata       (pool_resp_rdata)
  );

  // Scan chains are stitched after placement
  logic unused_inputs;

  assign unused_inputs = ^{scan_en, scan_mode, scan_in, comb_valid, desc_rd_word[DESC_HEAD_LSB-1:0]};
  assign scan_out = '0;

endmodule
