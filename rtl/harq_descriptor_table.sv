// Descriptor table and interlock. The single-port descriptor SRAM takes one
// access a cycle: the init clears, then valid-bit clears, lane write-backs and
// the channels' reads, in that order of priority. A read gives the mode of a
// header two cycles after it was granted and starts the walk of an old chain
// when one is dropped. An id stays busy while its write-back is owed or one of
// its walks is in the walk table, and a busy id is not read. Nor is an id
// while a header or release of it that a port took earlier still waits.
module harq_descriptor_table
  import harq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  output logic                            init_done,

  // Reads for headers and releases
  input  logic [CHANNELS-1:0]             req_valid,
  input  logic [CHANNELS-1:0]             req_release,
  input  logic [CHANNELS-1:0]             req_new,
  input  logic [CHANNELS*ID_BITS-1:0]     req_id,
  input  logic [CHANNELS*GROUPS_BITS-1:0] req_groups,
  input  logic [CHANNELS*2-1:0]           req_steer,
  input  logic [CHANNELS-1:0]             req_later,
  output logic [CHANNELS-1:0]             req_grant,
  output logic [CHANNELS-1:0]             req_drop,
  output logic                            grant_release,

  // Mode decisions, one channel a cycle
  output logic [CHANNELS-1:0]             decision_load,
  output logic                            decision_combine,
  output logic [1:0]                      decision_lane,
  output logic [1:0]                      decision_steer,
  output logic [1:0]                      decision_home,
  output logic                            decision_pool_head,
  output logic [ID_BITS-1:0]              decision_id,
  output logic [DESC_BITS-1:0]            decision_word,

  // Lane write-backs
  input  logic [LANES-1:0]                wb_valid,
  output logic [LANES-1:0]                wb_ready,
  input  logic [LANES*ID_BITS-1:0]        wb_id,
  input  logic [LANES*DESC_BITS-1:0]      wb_word,

  // Chain walks by the allocator
  output logic                            walk_valid,
  input  logic                            walk_ready,
  output logic [PAGE_ID_BITS-1:0]         walk_head,
  output logic [5:0]                      walk_pages,
  output logic [ID_BITS-1:0]              walk_id,
  input  logic                            walk_done,
  input  logic [ID_BITS-1:0]              walk_done_id,

  // Status events
  output logic                            mode_error,
  output logic                            overflow
);

  // Room for a release on every channel while headers keep being read
  localparam int WALKS = 8;
  localparam int WALK_INDEX_BITS = $clog2(WALKS);
  localparam int WALK_COUNT_BITS = $clog2(WALKS + 1);

  // Descriptor SRAM
  logic                 sram_ce;
  logic                 sram_we;
  logic [ID_BITS-1:0]   sram_addr;
  logic [DESC_BITS-1:0] sram_wdata;
  logic [DESC_BITS-1:0] sram_rdata;

  harq_sram_128x64 u_sram (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (sram_we),
    .addr (sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // Access stage and the decision stage behind it
  logic                    access_operation;
  logic                    access_drop;
  logic                    access_valid;
  logic                    access_read;
  logic                    access_release;
  logic                    access_new;
  logic [1:0]              access_channel;
  logic [ID_BITS-1:0]      access_id;
  logic [GROUPS_BITS-1:0]  access_groups;
  logic [1:0]              access_steer;
  logic                    access_walk;
  logic [PAGE_ID_BITS-1:0] access_wb_head;
  logic [STREAM_BITS-1:0]  access_wb_length;

  logic                    action_clear;
  logic                    action_walk;
  logic [ID_BITS-1:0]      action_id;
  logic [PAGE_ID_BITS-1:0] action_head;
  logic [5:0]              action_pages;

  // Walk table. An entry is queued for the allocator, then sent, and freed by
  // the allocator's done pulse.
  logic [WALKS-1:0]           walk_queued;
  logic [WALKS-1:0]           walk_sent;
  logic [PAGE_ID_BITS-1:0]    entry_head [WALKS];
  logic [5:0]                 entry_pages [WALKS];
  logic [ID_BITS-1:0]         entry_id [WALKS];
  logic [WALK_COUNT_BITS-1:0] walks_used;
  logic                       walk_credit;

  always_comb begin
    walks_used = '0;
    for (int entry = 0; entry < WALKS; entry++) begin
      walks_used = walks_used + WALK_COUNT_BITS'(walk_queued[entry] | walk_sent[entry]);
    end
  end

  // Walks in the table or on their way to it. The credit is registered, so
  // it leaves room for one more operation granted in the cycle it was
  // computed in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_credit <= 1'b0;
    end else begin
      walk_credit <= walks_used + WALK_COUNT_BITS'(access_valid & access_walk)
                   + WALK_COUNT_BITS'(action_walk) + WALK_COUNT_BITS'(2)
                   <= WALK_COUNT_BITS'(WALKS);
    end
  end

  // Write-backs owed
  logic [CODEBLOCKS-1:0] wb_owed;

  // Init clears
  logic [ID_BITS-1:0] init_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_addr <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_addr <= init_addr + ID_BITS'(1);
      init_done <= init_addr == ID_BITS'(CODEBLOCKS - 1);
    end
  end

  // Write-back registers, one per lane. A register takes a write-back only
  // when it is empty, so wb_ready is a flop output. The arbiter behind it is
  // too deep to share the lane's input budget, and a lane writes back once a
  // codeblock, so the lost cycle costs nothing.
  logic [LANES-1:0]     held_valid;
  logic [ID_BITS-1:0]   held_id [LANES];
  logic [DESC_BITS-1:0] held_word [LANES];
  logic [LANES-1:0]     held_leave;

  assign wb_ready = {LANES{rst_n}} & ~held_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (wb_ready[lane]) begin
          held_valid[lane] <= wb_valid[lane];
        end else if (held_leave[lane]) begin
          held_valid[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (wb_valid[lane] & wb_ready[lane]) begin
        held_id[lane] <= wb_id[lane*ID_BITS +: ID_BITS];
        held_word[lane] <= wb_word[lane*DESC_BITS +: DESC_BITS];
      end
    end
  end

  // Write-back eligibility. An invalid write-back may need a walk of the
  // overflowed copy, so it waits for room in the walk table.
  logic [LANES-1:0] wb_eligible;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_wb_eligible
    assign wb_eligible[lane] = held_valid[lane]
                             & (held_word[lane][DESC_VALID_BIT] | walk_credit);
  end

  // Arbitration, round robin within write-backs and within reads
  logic [1:0] wb_last;
  logic [1:0] read_last;
  logic       wb_found;
  logic [1:0] wb_pick;
  logic       read_found;
  logic [1:0] read_pick;
  logic       grant_clear;
  logic       grant_wb;
  logic       grant_read;

  always_comb begin
    wb_found = 1'b0;
    wb_pick = wb_last;
    for (int step = 1; step <= LANES; step++) begin
      if (!wb_found & wb_eligible[2'(wb_last + 2'(step))]) begin
        wb_found = 1'b1;
        wb_pick = 2'(wb_last + 2'(step));
      end
    end
  end

  // A channel learns of its grant, or that its read was dropped, a cycle
  // later from the access stage. It is not picked in the cycle of its grant.
  logic [CHANNELS-1:0] read_request;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_read_request
    assign req_grant[channel] = access_valid & access_read & access_channel == 2'(channel);
    assign req_drop[channel] = access_operation & access_read & access_drop
                             & access_channel == 2'(channel);
    assign read_request[channel] = req_valid[channel] & !req_grant[channel];
  end

  assign grant_release = access_release;

  always_comb begin
    read_found = 1'b0;
    read_pick = read_last;
    for (int step = 1; step <= CHANNELS; step++) begin
      if (!read_found & read_request[2'(read_last + 2'(step))]) begin
        read_found = 1'b1;
        read_pick = 2'(read_last + 2'(step));
      end
    end
  end

  // Only the picked channel's id is looked up. A busy pick loses its turn, so
  // that a waiting header never blocks the other channels.
  logic [ID_BITS-1:0] picked_read_id;
  logic [WALKS-1:0]   walk_match;
  logic               picked_busy;
  logic               read_offer;

  assign picked_read_id = req_id[read_pick*ID_BITS +: ID_BITS];

  for (genvar entry = 0; entry < WALKS; entry++) begin : g_walk_match
    assign walk_match[entry] = (walk_queued[entry] | walk_sent[entry])
                             & entry_id[entry] == picked_read_id;
  end

  assign picked_busy = wb_owed[picked_read_id]
                     | |walk_match
                     | (access_valid & access_read & access_id == picked_read_id)
                     | (action_walk & action_id == picked_read_id);

  assign grant_clear = init_done & action_clear;
  assign grant_wb = init_done & !action_clear & wb_found;
  assign read_offer = init_done & !action_clear & !wb_found & read_found;
  assign grant_read = read_offer & !picked_busy & !req_later[read_pick] & walk_credit;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_wb_leave
    assign held_leave[lane] = grant_wb & wb_pick == 2'(lane);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_last <= 2'd3;
      read_last <= 2'd3;
    end else begin
      if (grant_wb) begin
        wb_last <= wb_pick;
      end
      if (read_offer) begin
        read_last <= read_pick;
      end
    end
  end

  // SRAM port. A write-back gets its home lane from the lane it came from.
  logic [DESC_BITS-1:0] picked_wb_word;
  logic [ID_BITS-1:0]   picked_wb_id;

  assign picked_wb_word = held_word[wb_pick];
  assign picked_wb_id = held_id[wb_pick];

  // The picked id is read whether or not it is busy, which keeps the busy
  // lookup off the SRAM pins. A read that is not granted is dropped.
  always_comb begin
    sram_ce = 1'b1;
    sram_we = 1'b1;
    sram_addr = init_addr;
    sram_wdata = '0;
    if (grant_clear) begin
      sram_addr = action_id;
    end else if (grant_wb) begin
      sram_addr = picked_wb_id;
      sram_wdata = picked_wb_word;
      sram_wdata[DESC_HOME_LSB +: 2] = wb_pick;
    end else if (read_offer) begin
      sram_we = 1'b0;
      sram_addr = picked_read_id;
    end else if (init_done) begin
      sram_ce = 1'b0;
    end
  end

  // Access stage. A read offered to a busy id, or without walk credit, is
  // dropped here rather than before the SRAM, which keeps the busy lookup off
  // the other paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_operation <= 1'b0;
      access_read <= 1'b0;
      access_drop <= 1'b0;
    end else begin
      access_operation <= grant_wb | read_offer;
      access_read <= read_offer;
      access_drop <= !grant_read;
    end
  end

  assign access_valid = access_operation & !(access_read & access_drop);

  // The read fields load on the offer, so that only the valid flags wait for
  // the busy lookup
  always_ff @(posedge clk) begin
    if (grant_wb) begin
      access_id <= picked_wb_id;
      access_walk <= !picked_wb_word[DESC_VALID_BIT]
                   & picked_wb_word[DESC_STREAM_LSB +: STREAM_BITS] != '0;
      access_wb_head <= picked_wb_word[DESC_HEAD_LSB +: PAGE_ID_BITS];
      access_wb_length <= picked_wb_word[DESC_STREAM_LSB +: STREAM_BITS];
    end else if (read_offer) begin
      access_id <= picked_read_id;
      access_walk <= 1'b1;
      access_release <= req_release[read_pick];
      access_new <= req_new[read_pick];
      access_channel <= read_pick;
      access_groups <= req_groups[read_pick*GROUPS_BITS +: GROUPS_BITS];
      access_steer <= req_steer[read_pick*2 +: 2];
    end
  end

  // Mode decision on the word as read
  logic                    stored_valid;
  logic [1:0]              stored_home;
  logic [PAGE_ID_BITS-1:0] stored_head;
  logic [STREAM_BITS-1:0]  stored_length;
  logic [GROUPS_BITS-1:0]  stored_groups;
  logic                    combine;
  logic                    old_walk;
  logic [DESC_BITS-1:0]    first_word;

  assign stored_valid = sram_rdata[DESC_VALID_BIT];
  assign stored_home = sram_rdata[DESC_HOME_LSB +: 2];
  assign stored_head = sram_rdata[DESC_HEAD_LSB +: PAGE_ID_BITS];
  assign stored_length = sram_rdata[DESC_STREAM_LSB +: STREAM_BITS];
  assign stored_groups = sram_rdata[DESC_GROUPS_LSB +: GROUPS_BITS];

  assign combine = !access_release & !access_new & stored_valid & stored_groups == access_groups;
  assign old_walk = stored_valid & !combine;

  always_comb begin
    first_word = '0;
    first_word[DESC_GROUPS_LSB +: GROUPS_BITS] = access_groups;
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_decision_load
    assign decision_load[channel] = access_valid & access_read & !access_release
                                  & access_channel == 2'(channel);
  end

  assign decision_combine = combine;
  assign decision_lane = combine ? stored_home : access_steer;
  assign decision_steer = access_steer;
  assign decision_home = stored_home;
  assign decision_pool_head = stored_head[PAGE_ID_BITS-1];
  assign decision_id = access_id;
  assign decision_word = combine ? sram_rdata : first_word;

  // Walk length in pages, rounded up
  logic [PAGE_ID_BITS-1:0] chain_head;
  logic [STREAM_BITS-1:0]  chain_length;
  logic [5:0]              chain_pages;

  assign chain_head = access_read ? stored_head : access_wb_head;
  assign chain_length = access_read ? stored_length : access_wb_length;
  assign chain_pages = chain_length[STREAM_BITS-1 -: 6] + 6'(chain_length[11:0] != '0);

  // Action stage: the valid-bit clear and the walk go out together, so that
  // the allocator never walks a chain whose descriptor is still valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_clear <= 1'b0;
      action_walk <= 1'b0;
      mode_error <= 1'b0;
      overflow <= 1'b0;
    end else begin
      action_clear <= access_valid & access_read & old_walk;
      action_walk <= access_valid & (access_read ? old_walk : access_walk);
      mode_error <= access_valid & access_read & !access_release & !access_new & !combine;
      overflow <= grant_wb & !picked_wb_word[DESC_VALID_BIT];
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      action_id <= access_id;
      action_head <= chain_head;
      action_pages <= chain_pages;
    end
  end

  // Write-back owed from a header's decision to its write-back
  logic wb_owed_update;

  assign wb_owed_update = access_valid & !(access_read & access_release);

  for (genvar id = 0; id < CODEBLOCKS; id++) begin : g_wb_owed
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wb_owed[id] <= 1'b0;
      end else if (wb_owed_update & access_id == ID_BITS'(id)) begin
        wb_owed[id] <= access_read;
      end
    end
  end

  // Walk table entries
  logic [WALKS-1:0]           entry_free;
  logic [WALKS-1:0]           entry_push;
  logic [WALKS-1:0]           entry_send;
  logic [WALKS-1:0]           entry_done;
  logic [WALKS-1:0]           done_match;
  logic [WALK_INDEX_BITS-1:0] send_last;
  logic                       send_found;
  logic [WALK_INDEX_BITS-1:0] send_pick;

  assign entry_free = ~(walk_queued | walk_sent);

  // Lowest free entry takes the push
  always_comb begin
    entry_push = '0;
    for (int entry = WALKS - 1; entry >= 0; entry--) begin
      if (entry_free[entry]) begin
        entry_push = '0;
        entry_push[entry] = action_walk;
      end
    end
  end

  // Queued entries go out round robin
  always_comb begin
    send_found = 1'b0;
    send_pick = send_last;
    for (int step = 1; step <= WALKS; step++) begin
      if (!send_found & walk_queued[WALK_INDEX_BITS'(send_last + WALK_INDEX_BITS'(step))]) begin
        send_found = 1'b1;
        send_pick = WALK_INDEX_BITS'(send_last + WALK_INDEX_BITS'(step));
      end
    end
  end

  // Walk request register towards the allocator
  logic send;

  assign send = send_found & (!walk_valid | walk_ready);

  always_comb begin
    entry_send = '0;
    entry_send[send_pick] = send;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (!walk_valid | walk_ready) begin
      walk_valid <= send_found;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      walk_head <= entry_head[send_pick];
      walk_pages <= entry_pages[send_pick];
      walk_id <= entry_id[send_pick];
    end
  end

  // A done pulse frees one sent entry of its id. Two entries of one id (the
  // old chain and an overflowed copy) keep the id busy until both are done,
  // whichever is freed first.
  for (genvar entry = 0; entry < WALKS; entry++) begin : g_done_match
    assign done_match[entry] = walk_done & walk_sent[entry] & entry_id[entry] == walk_done_id;
  end

  always_comb begin
    entry_done = '0;
    for (int entry = WALKS - 1; entry >= 0; entry--) begin
      if (done_match[entry]) begin
        entry_done = '0;
        entry_done[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_queued <= '0;
      walk_sent <= '0;
      send_last <= WALK_INDEX_BITS'(WALKS - 1);
    end else begin
      walk_queued <= (walk_queued & ~entry_send) | entry_push;
      walk_sent <= (walk_sent & ~entry_done) | entry_send;
      if (send) begin
        send_last <= send_pick;
      end
    end
  end

  for (genvar entry = 0; entry < WALKS; entry++) begin : g_entry
    logic                    entry_clk;
    logic [PAGE_ID_BITS-1:0] head;
    logic [5:0]              pages;
    logic [ID_BITS-1:0]      id;

    harq_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_push[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      head <= action_head;
      pages <= action_pages;
      id <= action_id;
    end

    assign entry_head[entry] = head;
    assign entry_pages[entry] = pages;
    assign entry_id[entry] = id;
  end

endmodule
