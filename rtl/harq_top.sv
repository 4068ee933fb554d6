// Top of the combiner: four input stages with the descriptor table in front of
// a crossbar that steers each codeblock to one of the four lanes, and behind
// the lanes the output gather into ldpc_clk. The allocator, the overflow pool
// and the status registers serve all lanes.
module harq_top
  import harq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ldpc_clk,
  input  logic                                ldpc_rst_n,

  // Input channels from the rate dematcher
  input  logic [CHANNELS-1:0]                 in_valid,
  output logic [CHANNELS-1:0]                 in_ready,
  input  logic [CHANNELS*IN_BEAT_BITS-1:0]    in_llr,
  input  logic [CHANNELS*TAG_BITS-1:0]        in_tag,

  // Output channels to the LDPC decoder, on ldpc_clk
  output logic [CHANNELS-1:0]                 out_valid,
  input  logic [CHANNELS-1:0]                 out_ready,
  output logic [CHANNELS*OUT_BEAT_BITS-1:0]   out_llr,

  // Pool status
  output logic [POOL_COUNT_BITS-1:0]          status_pool_free,
  output logic                                status_pool_low,
  output logic                                status_overflow,
  output logic                                status_error,
  output logic [ERROR_COUNT_BITS-1:0]         status_error_count,

  // Scan
  input  logic                                scan_en,
  input  logic                                scan_mode,
  input  logic [TOP_CHAINS-1:0]               scan_in,
  output logic [TOP_CHAINS-1:0]               scan_out
);

  // Reset synchronizers
  logic core_sync_n;
  logic ldpc_sync_n;
  logic core_ldpc_sync_n;

  harq_reset_sync u_core_reset_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_sync_n)
  );

  harq_reset_sync u_ldpc_reset_sync (
    .clk        (ldpc_clk),
    .async_rst_n(ldpc_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (ldpc_sync_n)
  );

  // The core reset also clears the read side of the gather FIFOs
  harq_reset_sync u_core_ldpc_reset_sync (
    .clk        (ldpc_clk),
    .async_rst_n(rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_ldpc_sync_n)
  );

  // Core reset pipeline, one stage to the top units and to each lane so that
  // every part leaves reset on the same edge
  logic             unit_rst_n;
  logic [LANES-1:0] lane_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= core_sync_n;
    lane_rst_n <= {LANES{core_sync_n}};
  end

  // Lane ports
  logic [LANES-1:0]               lane_in_valid;
  logic [LANES-1:0]               lane_in_ready;
  logic [LANES-1:0]               lane_in_header;
  logic [LANES-1:0]               lane_in_last;
  logic [LANES*2-1:0]             lane_in_channel;
  logic [LANES*IN_BEAT_BITS-1:0]  lane_in_llr;
  logic [LANES-1:0]               lane_rd_combine;
  logic [LANES*ID_BITS-1:0]       lane_rd_id;
  logic [LANES*DESC_BITS-1:0]     lane_rd_word;
  logic [LANES-1:0]               lane_wb_valid;
  logic [LANES-1:0]               lane_wb_ready;
  logic [LANES*ID_BITS-1:0]       lane_wb_id;
  logic [LANES*DESC_BITS-1:0]     lane_wb_word;
  logic [LANES-1:0]               lane_out_valid;
  logic [LANES-1:0]               lane_out_ready;
  logic [LANES*OUT_BEAT_BITS-1:0] lane_out_llr;
  logic [LANES*2-1:0]             lane_out_channel;
  logic [LANES-1:0]               lane_out_first;
  logic [LANES-1:0]               lane_out_last;
  logic [LANES*BEATS_BITS-1:0]    lane_out_beats;
  logic [LANES-1:0]               page_req_valid;
  logic [LANES-1:0]               page_req_ready;
  logic [LANES-1:0]               page_req_pool;
  logic [LANES-1:0]               page_grant_valid;
  logic [LANES-1:0]               page_grant_none;
  logic [LANES*PAGE_ID_BITS-1:0]  page_grant_page;
  logic [LANES-1:0]               page_own_avail;
  logic                           page_pool_avail;
  logic [LANES-1:0]               page_free_valid;
  logic [LANES-1:0]               page_free_ready;
  logic [LANES*PAGE_ID_BITS-1:0]  page_free_page;
  logic [LANES-1:0]               page_link_valid;
  logic [LANES-1:0]               page_link_ready;
  logic [LANES-1:0]               page_link_write;
  logic [LANES*PAGE_ID_BITS-1:0]  page_link_page;
  logic [LANES*PAGE_ID_BITS-1:0]  page_link_next;
  logic [LANES-1:0]               page_link_resp_valid;
  logic [LANES*PAGE_ID_BITS-1:0]  page_link_resp_next;
  logic [LANES-1:0]               pool_req_valid;
  logic [LANES-1:0]               pool_req_ready;
  logic [LANES-1:0]               pool_req_write;
  logic [LANES*4-1:0]             pool_req_page;
  logic [LANES*6-1:0]             pool_req_word;
  logic [LANES*WORD_BITS-1:0]     pool_req_wdata;
  logic [LANES-1:0]               pool_req_done;
  logic [LANES-1:0]               pool_rd_valid;
  logic [LANES-1:0]               pool_rd_ready;
  logic [LANES*4-1:0]             pool_rd_page;
  logic [LANES*6-1:0]             pool_rd_word;
  logic [LANES-1:0]               pool_resp_valid;
  logic [LANES*WORD_BITS-1:0]     pool_resp_rdata;

  // Init: descriptor clears and free-list rebuild
  logic table_init_done;
  logic allocator_init_done;
  logic running;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= table_init_done & allocator_init_done;
    end
  end

  // Input stages
  logic [CHANNELS-1:0]                 req_valid;
  logic [CHANNELS-1:0]                 req_release;
  logic [CHANNELS-1:0]                 req_new;
  logic [CHANNELS*ID_BITS-1:0]         req_id;
  logic [CHANNELS*GROUPS_BITS-1:0]     req_groups;
  logic [CHANNELS*2-1:0]               req_steer;
  logic [CHANNELS-1:0]                 req_later;
  logic [CHANNELS-1:0]                 req_grant;
  logic [CHANNELS-1:0]                 req_drop;
  logic                                grant_release;
  logic [CHANNELS*3-1:0]               slot_held;
  logic [CHANNELS*3*ID_BITS-1:0]       slot_id;
  logic [CHANNELS-1:0]                 slot_shift;
  logic [CHANNELS-1:0]                 slot_move;
  logic [CHANNELS-1:0]                 slot_done;
  logic [CHANNELS-1:0]                 decision_load;
  logic                                decision_combine;
  logic [1:0]                          decision_lane;
  logic [1:0]                          decision_steer;
  logic [1:0]                          decision_home;
  logic                                decision_pool_head;
  logic [ID_BITS-1:0]                  decision_id;
  logic [DESC_BITS-1:0]                decision_word;
  logic [CHANNELS-1:0]                 header_valid;
  logic [CHANNELS*2-1:0]               header_lane;
  logic [CHANNELS-1:0]                 header_combine;
  logic [CHANNELS*ID_BITS-1:0]         header_id;
  logic [CHANNELS*DESC_BITS-1:0]       header_word;
  logic [CHANNELS-1:0]                 header_take;
  logic [CHANNELS-1:0]                 data_valid;
  logic [CHANNELS-1:0]                 data_last;
  logic [CHANNELS*IN_BEAT_BITS-1:0]    data_llr;
  logic [CHANNELS-1:0]                 data_take;
  logic [CHANNELS-1:0]                 pool_low_write;
  logic [CHANNELS*POOL_COUNT_BITS-1:0] pool_low_value;
  logic [CHANNELS-1:0]                 status_clear;
  logic [CHANNELS-1:0]                 channel_error;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    harq_input_stage #(
      .CHANNEL(channel)
    ) u_input_stage (
      .clk               (clk),
      .rst_n             (unit_rst_n),
      .port_rst_n        (core_sync_n),
      .scan_en           (scan_en),
      .running           (running),
      .in_valid          (in_valid[channel]),
      .in_ready          (in_ready[channel]),
      .in_llr            (in_llr[channel*IN_BEAT_BITS +: IN_BEAT_BITS]),
      .in_tag            (in_tag[channel*TAG_BITS +: TAG_BITS]),
      .req_valid         (req_valid[channel]),
      .req_release       (req_release[channel]),
      .req_new           (req_new[channel]),
      .req_id            (req_id[channel*ID_BITS +: ID_BITS]),
      .req_groups        (req_groups[channel*GROUPS_BITS +: GROUPS_BITS]),
      .req_steer         (req_steer[channel*2 +: 2]),
      .req_later         (req_later[channel]),
      .req_grant         (req_grant[channel]),
      .req_drop          (req_drop[channel]),
      .grant_release     (grant_release),
      .slot_held         (slot_held[channel*3 +: 3]),
      .slot_id           (slot_id[channel*3*ID_BITS +: 3*ID_BITS]),
      .slot_shift        (slot_shift[channel]),
      .slot_move         (slot_move[channel]),
      .slot_done         (slot_done[channel]),
      .every_slot_held   (slot_held),
      .every_slot_id     (slot_id),
      .every_slot_shift  (slot_shift),
      .every_slot_move   (slot_move),
      .every_slot_done   (slot_done),
      .decision_load     (decision_load[channel]),
      .decision_combine  (decision_combine),
      .decision_lane     (decision_lane),
      .decision_pool_head(decision_pool_head),
      .decision_id       (decision_id),
      .decision_word     (decision_word),
      .header_valid      (header_valid[channel]),
      .header_lane       (header_lane[channel*2 +: 2]),
      .header_combine    (header_combine[channel]),
      .header_id         (header_id[channel*ID_BITS +: ID_BITS]),
      .header_word       (header_word[channel*DESC_BITS +: DESC_BITS]),
      .header_take       (header_take[channel]),
      .data_valid        (data_valid[channel]),
      .data_last         (data_last[channel]),
      .data_llr          (data_llr[channel*IN_BEAT_BITS +: IN_BEAT_BITS]),
      .data_take         (data_take[channel]),
      .pool_low_write    (pool_low_write[channel]),
      .pool_low_value    (pool_low_value[channel*POOL_COUNT_BITS +: POOL_COUNT_BITS]),
      .status_clear      (status_clear[channel]),
      .error             (channel_error[channel])
    );
  end

  // Descriptor table and interlock
  logic                    walk_valid;
  logic                    walk_ready;
  logic [PAGE_ID_BITS-1:0] walk_head;
  logic [5:0]              walk_pages;
  logic [ID_BITS-1:0]      walk_id;
  logic                    walk_done;
  logic [ID_BITS-1:0]      walk_done_id;
  logic                    mode_error;
  logic                    overflow;

  harq_descriptor_table u_descriptor_table (
    .clk               (clk),
    .rst_n             (unit_rst_n),
    .scan_en           (scan_en),
    .init_done         (table_init_done),
    .req_valid         (req_valid),
    .req_release       (req_release),
    .req_new           (req_new),
    .req_id            (req_id),
    .req_groups        (req_groups),
    .req_steer         (req_steer),
    .req_later         (req_later),
    .req_grant         (req_grant),
    .req_drop          (req_drop),
    .grant_release     (grant_release),
    .decision_load     (decision_load),
    .decision_combine  (decision_combine),
    .decision_lane     (decision_lane),
    .decision_steer    (decision_steer),
    .decision_home     (decision_home),
    .decision_pool_head(decision_pool_head),
    .decision_id       (decision_id),
    .decision_word     (decision_word),
    .wb_valid          (lane_wb_valid),
    .wb_ready          (lane_wb_ready),
    .wb_id             (lane_wb_id),
    .wb_word           (lane_wb_word),
    .walk_valid        (walk_valid),
    .walk_ready        (walk_ready),
    .walk_head         (walk_head),
    .walk_pages        (walk_pages),
    .walk_id           (walk_id),
    .walk_done         (walk_done),
    .walk_done_id      (walk_done_id),
    .mode_error        (mode_error),
    .overflow          (overflow)
  );

  // Crossbar
  logic [CHANNELS-1:0]   order_valid;
  logic [CHANNELS*2-1:0] order_lane;
  logic [CHANNELS-1:0]   order_pop;

  harq_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .scan_en         (scan_en),
    .header_valid    (header_valid),
    .header_lane     (header_lane),
    .header_combine  (header_combine),
    .header_id       (header_id),
    .header_word     (header_word),
    .header_take     (header_take),
    .decision_load   (decision_load),
    .decision_combine(decision_combine),
    .decision_lane   (decision_lane),
    .decision_steer  (decision_steer),
    .decision_home   (decision_home),
    .decision_id     (decision_id),
    .decision_word   (decision_word),
    .data_valid      (data_valid),
    .data_last       (data_last),
    .data_llr        (data_llr),
    .data_take       (data_take),
    .lane_valid      (lane_in_valid),
    .lane_ready      (lane_in_ready),
    .lane_header     (lane_in_header),
    .lane_last       (lane_in_last),
    .lane_channel    (lane_in_channel),
    .lane_llr        (lane_in_llr),
    .lane_combine    (lane_rd_combine),
    .lane_id         (lane_rd_id),
    .lane_word       (lane_rd_word),
    .order_valid     (order_valid),
    .order_lane      (order_lane),
    .order_pop       (order_pop)
  );

  // Lanes
  harq_lane u_lane0 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[0]),
    .in_valid            (lane_in_valid[0]),
    .in_ready            (lane_in_ready[0]),
    .in_header           (lane_in_header[0]),
    .in_last             (lane_in_last[0]),
    .in_channel          (lane_in_channel[0*2 +: 2]),
    .in_llr              (lane_in_llr[0*IN_BEAT_BITS +: IN_BEAT_BITS]),
    .desc_rd_combine     (lane_rd_combine[0]),
    .desc_rd_id          (lane_rd_id[0*ID_BITS +: ID_BITS]),
    .desc_rd_word        (lane_rd_word[0*DESC_BITS +: DESC_BITS]),
    .desc_wb_valid       (lane_wb_valid[0]),
    .desc_wb_ready       (lane_wb_ready[0]),
    .desc_wb_id          (lane_wb_id[0*ID_BITS +: ID_BITS]),
    .desc_wb_word        (lane_wb_word[0*DESC_BITS +: DESC_BITS]),
    .out_valid           (lane_out_valid[0]),
    .out_ready           (lane_out_ready[0]),
    .out_llr             (lane_out_llr[0*OUT_BEAT_BITS +: OUT_BEAT_BITS]),
    .out_channel         (lane_out_channel[0*2 +: 2]),
    .out_first           (lane_out_first[0]),
    .out_last            (lane_out_last[0]),
    .out_beats           (lane_out_beats[0*BEATS_BITS +: BEATS_BITS]),
    .page_req_valid      (page_req_valid[0]),
    .page_req_ready      (page_req_ready[0]),
    .page_req_pool       (page_req_pool[0]),
    .page_grant_valid    (page_grant_valid[0]),
    .page_grant_none     (page_grant_none[0]),
    .page_grant_page     (page_grant_page[0*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .page_own_avail      (page_own_avail[0]),
    .page_pool_avail     (page_pool_avail),
    .page_free_valid     (page_free_valid[0]),
    .page_free_ready     (page_free_ready[0]),
    .page_free_page      (page_free_page[0*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .page_link_valid     (page_link_valid[0]),
    .page_link_ready     (page_link_ready[0]),
    .page_link_write     (page_link_write[0]),
    .page_link_page      (page_link_page[0*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .page_link_next      (page_link_next[0*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .page_link_resp_valid(page_link_resp_valid[0]),
    .page_link_resp_next (page_link_resp_next[0*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .pool_req_valid      (pool_req_valid[0]),
    .pool_req_ready      (pool_req_ready[0]),
    .pool_req_write      (pool_req_write[0]),
    .pool_req_page       (pool_req_page[0*4 +: 4]),
    .pool_req_word       (pool_req_word[0*6 +: 6]),
    .pool_req_wdata      (pool_req_wdata[0*WORD_BITS +: WORD_BITS]),
    .pool_req_done       (pool_req_done[0]),
    .pool_rd_valid       (pool_rd_valid[0]),
    .pool_rd_ready       (pool_rd_ready[0]),
    .pool_rd_page        (pool_rd_page[0*4 +: 4]),
    .pool_rd_word        (pool_rd_word[0*6 +: 6]),
    .pool_resp_valid     (pool_resp_valid[0]),
    .pool_resp_rdata     (pool_resp_rdata[0*WORD_BITS +: WORD_BITS]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out            (scan_out[0*LANE_CHAINS +: LANE_CHAINS])
  );

  harq_lane u_lane1 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[1]),
    .in_valid            (lane_in_valid[1]),
    .in_ready            (lane_in_ready[1]),
    .in_header           (lane_in_header[1]),
    .in_last             (lane_in_last[1]),
    .in_channel          (lane_in_channel[1*2 +: 2]),
    .in_llr              (lane_in_llr[1*IN_BEAT_BITS +: IN_BEAT_BITS]),
    .desc_rd_combine     (lane_rd_combine[1]),
    .desc_rd_id          (lane_rd_id[1*ID_BITS +: ID_BITS]),
    .desc_rd_word        (lane_rd_word[1*DESC_BITS +: DESC_BITS]),
    .desc_wb_valid       (lane_wb_valid[1]),
    .desc_wb_ready       (lane_wb_ready[1]),
    .desc_wb_id          (lane_wb_id[1*ID_BITS +: ID_BITS]),
    .desc_wb_word        (lane_wb_word[1*DESC_BITS +: DESC_BITS]),
    .out_valid           (lane_out_valid[1]),
    .out_ready           (lane_out_ready[1]),
    .out_llr             (lane_out_llr[1*OUT_BEAT_BITS +: OUT_BEAT_BITS]),
    .out_channel         (lane_out_channel[1*2 +: 2]),
    .out_first           (lane_out_first[1]),
    .out_last            (lane_out_last[1]),
    .out_beats           (lane_out_beats[1*BEATS_BITS +: BEATS_BITS]),
    .page_req_valid      (page_req_valid[1]),
    .page_req_ready      (page_req_ready[1]),
    .page_req_pool       (page_req_pool[1]),
    .page_grant_valid    (page_grant_valid[1]),
    .page_grant_none     (page_grant_none[1]),
    .page_grant_page     (page_grant_page[1*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .page_own_avail      (page_own_avail[1]),
    .page_pool_avail     (page_pool_avail),
    .page_free_valid     (page_free_valid[1]),
    .page_free_ready     (page_free_ready[1]),
    .page_free_page      (page_free_page[1*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .page_link_valid     (page_link_valid[1]),
    .page_link_ready     (page_link_ready[1]),
    .page_link_write     (page_link_write[1]),
    .page_link_page      (page_link_page[1*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .page_link_next      (page_link_next[1*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .page_link_resp_valid(page_link_resp_valid[1]),
    .page_link_resp_next (page_link_resp_next[1*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .pool_req_valid      (pool_req_valid[1]),
    .pool_req_ready      (pool_req_ready[1]),
    .pool_req_write      (pool_req_write[1]),
    .pool_req_page       (pool_req_page[1*4 +: 4]),
    .pool_req_word       (pool_req_word[1*6 +: 6]),
    .pool_req_wdata      (pool_req_wdata[1*WORD_BITS +: WORD_BITS]),
    .pool_req_done       (pool_req_done[1]),
    .pool_rd_valid       (pool_rd_valid[1]),
    .pool_rd_ready       (pool_rd_ready[1]),
    .pool_rd_page        (pool_rd_page[1*4 +: 4]),
    .pool_rd_word        (pool_rd_word[1*6 +: 6]),
    .pool_resp_valid     (pool_resp_valid[1]),
    .pool_resp_rdata     (pool_resp_rdata[1*WORD_BITS +: WORD_BITS]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out            (scan_out[1*LANE_CHAINS +: LANE_CHAINS])
  );

  harq_lane u_lane2 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[2]),
    .in_valid            (lane_in_valid[2]),
    .in_ready            (lane_in_ready[2]),
    .in_header           (lane_in_header[2]),
    .in_last             (lane_in_last[2]),
    .in_channel          (lane_in_channel[2*2 +: 2]),
    .in_llr              (lane_in_llr[2*IN_BEAT_BITS +: IN_BEAT_BITS]),
    .desc_rd_combine     (lane_rd_combine[2]),
    .desc_rd_id          (lane_rd_id[2*ID_BITS +: ID_BITS]),
    .desc_rd_word        (lane_rd_word[2*DESC_BITS +: DESC_BITS]),
    .desc_wb_valid       (lane_wb_valid[2]),
    .desc_wb_ready       (lane_wb_ready[2]),
    .desc_wb_id          (lane_wb_id[2*ID_BITS +: ID_BITS]),
    .desc_wb_word        (lane_wb_word[2*DESC_BITS +: DESC_BITS]),
    .out_valid           (lane_out_valid[2]),
    .out_ready           (lane_out_ready[2]),
    .out_llr             (lane_out_llr[2*OUT_BEAT_BITS +: OUT_BEAT_BITS]),
    .out_channel         (lane_out_channel[2*2 +: 2]),
    .out_first           (lane_out_first[2]),
    .out_last            (lane_out_last[2]),
    .out_beats           (lane_out_beats[2*BEATS_BITS +: BEATS_BITS]),
    .page_req_valid      (page_req_valid[2]),
    .page_req_ready      (page_req_ready[2]),
    .page_req_pool       (page_req_pool[2]),
    .page_grant_valid    (page_grant_valid[2]),
    .page_grant_none     (page_grant_none[2]),
    .page_grant_page     (page_grant_page[2*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .page_own_avail      (page_own_avail[2]),
    .page_pool_avail     (page_pool_avail),
    .page_free_valid     (page_free_valid[2]),
    .page_free_ready     (page_free_ready[2]),
    .page_free_page      (page_free_page[2*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .page_link_valid     (page_link_valid[2]),
    .page_link_ready     (page_link_ready[2]),
    .page_link_write     (page_link_write[2]),
    .page_link_page      (page_link_page[2*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .page_link_next      (page_link_next[2*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .page_link_resp_valid(page_link_resp_valid[2]),
    .page_link_resp_next (page_link_resp_next[2*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .pool_req_valid      (pool_req_valid[2]),
    .pool_req_ready      (pool_req_ready[2]),
    .pool_req_write      (pool_req_write[2]),
    .pool_req_page       (pool_req_page[2*4 +: 4]),
    .pool_req_word       (pool_req_word[2*6 +: 6]),
    .pool_req_wdata      (pool_req_wdata[2*WORD_BITS +: WORD_BITS]),
    .pool_req_done       (pool_req_done[2]),
    .pool_rd_valid       (pool_rd_valid[2]),
    .pool_rd_ready       (pool_rd_ready[2]),
    .pool_rd_page        (pool_rd_page[2*4 +: 4]),
    .pool_rd_word        (pool_rd_word[2*6 +: 6]),
    .pool_resp_valid     (pool_resp_valid[2]),
    .pool_resp_rdata     (pool_resp_rdata[2*WORD_BITS +: WORD_BITS]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out            (scan_out[2*LANE_CHAINS +: LANE_CHAINS])
  );

  harq_lane u_lane3 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[3]),
    .in_valid            (lane_in_valid[3]),
    .in_ready            (lane_in_ready[3]),
    .in_header           (lane_in_header[3]),
    .in_last             (lane_in_last[3]),
    .in_channel          (lane_in_channel[3*2 +: 2]),
    .in_llr              (lane_in_llr[3*IN_BEAT_BITS +: IN_BEAT_BITS]),
    .desc_rd_combine     (lane_rd_combine[3]),
    .desc_rd_id          (lane_rd_id[3*ID_BITS +: ID_BITS]),
    .desc_rd_word        (lane_rd_word[3*DESC_BITS +: DESC_BITS]),
    .desc_wb_valid       (lane_wb_valid[3]),
    .desc_wb_ready       (lane_wb_ready[3]),
    .desc_wb_id          (lane_wb_id[3*ID_BITS +: ID_BITS]),
    .desc_wb_word        (lane_wb_word[3*DESC_BITS +: DESC_BITS]),
    .out_valid           (lane_out_valid[3]),
    .out_ready           (lane_out_ready[3]),
    .out_llr             (lane_out_llr[3*OUT_BEAT_BITS +: OUT_BEAT_BITS]),
    .out_channel         (lane_out_channel[3*2 +: 2]),
    .out_first           (lane_out_first[3]),
    .out_last            (lane_out_last[3]),
    .out_beats           (lane_out_beats[3*BEATS_BITS +: BEATS_BITS]),
    .page_req_valid      (page_req_valid[3]),
    .page_req_ready      (page_req_ready[3]),
    .page_req_pool       (page_req_pool[3]),
    .page_grant_valid    (page_grant_valid[3]),
    .page_grant_none     (page_grant_none[3]),
    .page_grant_page     (page_grant_page[3*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .page_own_avail      (page_own_avail[3]),
    .page_pool_avail     (page_pool_avail),
    .page_free_valid     (page_free_valid[3]),
    .page_free_ready     (page_free_ready[3]),
    .page_free_page      (page_free_page[3*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .page_link_valid     (page_link_valid[3]),
    .page_link_ready     (page_link_ready[3]),
    .page_link_write     (page_link_write[3]),
    .page_link_page      (page_link_page[3*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .page_link_next      (page_link_next[3*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .page_link_resp_valid(page_link_resp_valid[3]),
    .page_link_resp_next (page_link_resp_next[3*PAGE_ID_BITS +: PAGE_ID_BITS]),
    .pool_req_valid      (pool_req_valid[3]),
    .pool_req_ready      (pool_req_ready[3]),
    .pool_req_write      (pool_req_write[3]),
    .pool_req_page       (pool_req_page[3*4 +: 4]),
    .pool_req_word       (pool_req_word[3*6 +: 6]),
    .pool_req_wdata      (pool_req_wdata[3*WORD_BITS +: WORD_BITS]),
    .pool_req_done       (pool_req_done[3]),
    .pool_rd_valid       (pool_rd_valid[3]),
    .pool_rd_ready       (pool_rd_ready[3]),
    .pool_rd_page        (pool_rd_page[3*4 +: 4]),
    .pool_rd_word        (pool_rd_word[3*6 +: 6]),
    .pool_resp_valid     (pool_resp_valid[3]),
    .pool_resp_rdata     (pool_resp_rdata[3*WORD_BITS +: WORD_BITS]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out            (scan_out[3*LANE_CHAINS +: LANE_CHAINS])
  );

  // Page allocator and link table
  logic [POOL_COUNT_BITS-1:0] pool_free_count;

  harq_allocator u_allocator (
    .clk                 (clk),
    .rst_n               (unit_rst_n),
    .init_done           (allocator_init_done),
    .page_req_valid      (page_req_valid),
    .page_req_ready      (page_req_ready),
    .page_req_pool       (page_req_pool),
    .page_grant_valid    (page_grant_valid),
    .page_grant_none     (page_grant_none),
    .page_grant_page     (page_grant_page),
    .page_own_avail      (page_own_avail),
    .page_free_valid     (page_free_valid),
    .page_free_ready     (page_free_ready),
    .page_free_page      (page_free_page),
    .page_link_valid     (page_link_valid),
    .page_link_ready     (page_link_ready),
    .page_link_write     (page_link_write),
    .page_link_page      (page_link_page),
    .page_link_next      (page_link_next),
    .page_link_resp_valid(page_link_resp_valid),
    .page_link_resp_next (page_link_resp_next),
    .page_pool_avail     (page_pool_avail),
    .walk_valid          (walk_valid),
    .walk_ready          (walk_ready),
    .walk_head           (walk_head),
    .walk_pages          (walk_pages),
    .walk_id             (walk_id),
    .walk_done           (walk_done),
    .walk_done_id        (walk_done_id),
    .pool_free_count     (pool_free_count)
  );

  // Overflow pool
  // Every lane request on pool_req_ is a write, so pool_req_write is not used
  logic unused_pool_write;

  assign unused_pool_write = ^pool_req_write;

  harq_pool u_pool (
    .clk               (clk),
    .rst_n             (unit_rst_n),
    .pool_wr_valid     (pool_req_valid),
    .pool_wr_ready     (pool_req_ready),
    .pool_wr_page      (pool_req_page),
    .pool_wr_word      (pool_req_word),
    .pool_wr_wdata     (pool_req_wdata),
    .pool_wr_done      (pool_req_done),
    .pool_rd_valid     (pool_rd_valid),
    .pool_rd_ready     (pool_rd_ready),
    .pool_rd_page      (pool_rd_page),
    .pool_rd_word      (pool_rd_word),
    .pool_rd_resp_valid(pool_resp_valid),
    .pool_rd_resp_rdata(pool_resp_rdata)
  );

  // Output gather and clock crossing
  harq_gather u_gather (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .ldpc_clk       (ldpc_clk),
    .ldpc_rst_n     (ldpc_sync_n),
    .core_rst_ldpc_n(core_ldpc_sync_n),
    .scan_en        (scan_en),
    .lane_valid     (lane_out_valid),
    .lane_ready     (lane_out_ready),
    .lane_llr       (lane_out_llr),
    .lane_channel   (lane_out_channel),
    .lane_first     (lane_out_first),
    .lane_last      (lane_out_last),
    .lane_beats     (lane_out_beats),
    .order_valid    (order_valid),
    .order_lane     (order_lane),
    .order_pop      (order_pop),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_llr        (out_llr)
  );

  // Status
  harq_status u_status (
    .clk               (clk),
    .rst_n             (unit_rst_n),
    .pool_free_count   (pool_free_count),
    .pool_low_write    (pool_low_write),
    .pool_low_value    (pool_low_value),
    .clear             (status_clear),
    .channel_error     (channel_error),
    .mode_error        (mode_error),
    .overflow          (overflow),
    .status_pool_free  (status_pool_free),
    .status_pool_low   (status_pool_low),
    .status_overflow   (status_overflow),
    .status_error      (status_error),
    .status_error_count(status_error_count)
  );

  // Chains of the top's own flops are stitched after placement
  assign scan_out[TOP_CHAINS-1 -: TOP_OWN_CHAINS] = '0;

endmodule
