// Input stage of one channel. Beats are framed at the port, so that every beat
// inside a codeblock counts as data, and queued in a two-entry buffer that lets
// in_ready come from a flop. A header or release at the head of the buffer asks
// the descriptor table for a read, and the mode that comes back goes to the
// crossbar, through the header register when the lane is not free. After a
// header, in_ready stays low until the data beats can follow it without
// waiting, which for a combining header means until the lane's first stored
// beat is due.
module harq_input_stage
  import harq_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,
  input  logic                       scan_en,
  input  logic                       running,

  // Port
  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [IN_BEAT_BITS-1:0]    in_llr,
  input  logic [TAG_BITS-1:0]        in_tag,

  // Descriptor read request
  output logic                       req_valid,
  output logic                       req_release,
  output logic                       req_new,
  output logic [ID_BITS-1:0]         req_id,
  output logic [GROUPS_BITS-1:0]     req_groups,
  output logic [1:0]                 req_steer,
  output logic                       req_later,
  input  logic                       req_grant,
  input  logic                       req_drop,
  input  logic                       grant_release,

  // Waiting headers and releases: slots 0 and 1 are the buffer entries, slot
  // 2 the release register
  output logic [2:0]                 slot_held,
  output logic [3*ID_BITS-1:0]       slot_id,
  output logic                       slot_shift,
  output logic                       slot_move,
  output logic                       slot_done,
  input  logic [CHANNELS*3-1:0]      every_slot_held,
  input  logic [CHANNELS*3*ID_BITS-1:0] every_slot_id,
  input  logic [CHANNELS-1:0]        every_slot_shift,
  input  logic [CHANNELS-1:0]        every_slot_move,
  input  logic [CHANNELS-1:0]        every_slot_done,

  // Mode decision from the descriptor table, with the grant
  input  logic                       decision_load,
  input  logic                       decision_combine,
  input  logic [1:0]                 decision_lane,
  input  logic                       decision_pool_head,
  input  logic [ID_BITS-1:0]         decision_id,
  input  logic [DESC_BITS-1:0]       decision_word,

  // Header and data beats to the crossbar
  output logic                       header_valid,
  output logic [1:0]                 header_lane,
  output logic                       header_combine,
  output logic [ID_BITS-1:0]         header_id,
  output logic [DESC_BITS-1:0]       header_word,
  input  logic                       header_take,
  output logic                       data_valid,
  output logic                       data_last,
  output logic [IN_BEAT_BITS-1:0]    data_llr,
  input  logic                       data_take,

  // Configuration and errors
  output logic                       pool_low_write,
  output logic [POOL_COUNT_BITS-1:0] pool_low_value,
  output logic                       status_clear,
  output logic                       error
);

  // Edges from the crossbar's take of a combining header to the rise of
  // in_ready. The lane has its first stored beat 7 cycles after it takes the
  // header, 8 when the head page lies in the pool, and the first data beat
  // reaches the combiner just then.
  localparam int WAIT_LANE_PAGE = 4;
  localparam int WAIT_POOL_PAGE = 5;

  // A coded group 1 is decoded at half a beat a cycle and starts only when
  // group 0 is nearly in, so its last beat is ready 5 cycles after the
  // stream would need it. We drop in_ready for that long after the fourth
  // data beat of a combining codeblock of two or more groups, so that no beat
  // of group 1 waits inside the block.
  localparam int PAUSE_GROUP_ONE = 5;

  // Beats dropped at the port keep the reserved kind in the buffer and leave
  // its head at once. Queuing them keeps the LLR bits out of the buffer's
  // load enables.
  localparam logic [1:0] KIND_DROP = 2'd3;

  // Port framing
  logic [BEATS_BITS-1:0]  remaining;
  logic                   in_codeblock;
  logic                   final_beat;
  logic                   accept;
  logic [1:0]             tag_kind;
  logic                   tag_last;
  logic [GROUPS_BITS-1:0] port_groups;
  logic [3:0]             port_opcode;
  logic                   port_opcode_known;
  logic                   port_header;
  logic                   port_config;
  logic [1:0]             push_kind;
  logic                   port_error;

  assign accept = in_valid & in_ready;
  assign tag_kind = in_tag[TAG_KIND_LSB +: 2];
  assign tag_last = in_tag[TAG_LAST_BIT];
  assign port_groups = in_llr[HDR_GROUPS_LSB +: GROUPS_BITS];
  assign port_opcode = in_llr[CFG_OP_LSB +: 4];
  assign in_codeblock = remaining != '0;
  assign final_beat = remaining == BEATS_BITS'(1);

  assign port_opcode_known = port_opcode == CFG_STEER
                           | port_opcode == CFG_POOL_LOW
                           | port_opcode == CFG_RELEASE
                           | port_opcode == CFG_CLEAR;
  assign port_header = !in_codeblock & tag_kind == KIND_HEADER & port_groups != '0;
  assign port_config = !in_codeblock & tag_kind == KIND_CONFIG & port_opcode_known;

  always_comb begin
    push_kind = KIND_DROP;
    if (in_codeblock) begin
      push_kind = KIND_DATA;
    end else if (port_header) begin
      push_kind = KIND_HEADER;
    end else if (port_config) begin
      push_kind = KIND_CONFIG;
    end
  end

  // Misplaced last flags, stray data or reserved beats, empty headers and
  // unknown opcodes are counted here, in port order
  always_comb begin
    port_error = 1'b0;
    if (accept) begin
      if (in_codeblock) begin
        port_error = tag_last != final_beat;
      end else begin
        port_error = !port_header & !port_config;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      error <= 1'b0;
    end else begin
      error <= port_error;
      // An empty header loads zero, so its length needs no test here
      if (accept & in_codeblock) begin
        remaining <= remaining - BEATS_BITS'(1);
      end else if (accept & tag_kind == KIND_HEADER) begin
        remaining <= {port_groups, 2'b00};
      end
    end
  end

  // Beat buffer, entry 0 is the head
  logic [1:0]              count;
  logic [1:0]              count_next;
  logic [1:0]              entry_kind [2];
  logic                    entry_last [2];
  logic [IN_BEAT_BITS-1:0] entry_payload [2];
  logic                    pop;

  assign count_next = count + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & (count_next == 2'd1)) begin
      entry_kind[0] <= push_kind;
      entry_last[0] <= final_beat;
      entry_payload[0] <= in_llr;
    end else if (pop & (count == 2'd2)) begin
      entry_kind[0] <= entry_kind[1];
      entry_last[0] <= entry_last[1];
      entry_payload[0] <= entry_payload[1];
    end
    if (accept & (count_next == 2'd2)) begin
      entry_kind[1] <= push_kind;
      entry_last[1] <= final_beat;
      entry_payload[1] <= in_llr;
    end
  end

  // Head of the buffer
  logic       head_valid;
  logic       head_header;
  logic       head_config;
  logic [3:0] head_opcode;
  logic       head_release;

  assign head_valid = count != '0;
  assign head_header = head_valid & entry_kind[0] == KIND_HEADER;
  assign head_config = head_valid & entry_kind[0] == KIND_CONFIG;
  assign head_opcode = entry_payload[0][CFG_OP_LSB +: 4];
  assign head_release = head_config & head_opcode == CFG_RELEASE;

  assign data_valid = head_valid & entry_kind[0] == KIND_DATA;
  assign data_last = entry_last[0];
  assign data_llr = entry_payload[0];

  // A release leaves the buffer for its own register, so that the header
  // behind it can be read first. A header of the same id still waits for it.
  // The two take turns after a dropped read, because either of them may wait
  // for an older operation of its id on another channel while the other
  // could go.
  logic               release_pending;
  logic [ID_BITS-1:0] release_id;
  logic [ID_BITS-1:0] head_id;
  logic               release_take;
  logic               header_request;
  logic               release_turn;
  logic               present_release;

  assign head_id = entry_payload[0][HDR_ID_LSB +: ID_BITS];
  assign release_take = head_release & !release_pending;
  assign header_request = head_header & !(release_pending & release_id == head_id);
  assign present_release = release_pending & (release_turn | !header_request);

  assign req_valid = header_request | release_pending;
  assign req_release = present_release;
  assign req_new = entry_payload[0][HDR_NDI_BIT];
  assign req_id = present_release ? release_id : head_id;
  assign req_groups = entry_payload[0][HDR_GROUPS_LSB +: GROUPS_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_turn <= 1'b0;
    end else if (req_grant) begin
      release_turn <= 1'b0;
    end else if (req_drop) begin
      release_turn <= !grant_release;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else if (release_take) begin
      release_pending <= 1'b1;
    end else if (req_grant & grant_release) begin
      release_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_take) begin
      release_id <= entry_payload[0][CFG_ARG_LSB +: ID_BITS];
    end
  end

  always_comb begin
    pop = 1'b0;
    if (data_valid) begin
      pop = data_take;
    end else if (head_header) begin
      pop = req_grant & !grant_release;
    end else if (head_release) begin
      pop = release_take;
    end else if (head_valid) begin
      pop = 1'b1;
    end
  end

  // Order per codeblock id. A header or release is served only after every
  // one of its id that a port took at an earlier edge, on any channel, since
  // an older release served late would invalidate a newer copy. Each waiting
  // one keeps a note of the slots of the other channels that held an older
  // header or release of its id, and the table drops its read while a note
  // is left. A note follows its operation through the buffer and is cleared
  // when that operation is served, so a refilled slot is never waited for.
  logic [1:0]            entry_op;
  logic [CHANNELS*3-1:0] older [3];
  logic [CHANNELS*3-1:0] older_seen [3];
  logic [CHANNELS*3-1:0] older_taken;
  logic [CHANNELS*3-1:0] older_kept [3];
  logic                  fresh;
  logic                  fresh_entry;
  logic [ID_BITS-1:0]    fresh_id;
  logic [CHANNELS*3-1:0] same_id;

  for (genvar entry = 0; entry < 2; entry++) begin : g_slot_entry
    assign entry_op[entry] = entry_kind[entry] == KIND_HEADER
                           | (entry_kind[entry] == KIND_CONFIG
                              & entry_payload[entry][CFG_OP_LSB +: 4] == CFG_RELEASE);
    assign slot_id[entry*ID_BITS +: ID_BITS] = entry_kind[entry] == KIND_HEADER
                                             ? entry_payload[entry][HDR_ID_LSB +: ID_BITS]
                                             : entry_payload[entry][CFG_ARG_LSB +: ID_BITS];
  end

  assign slot_held[0] = head_valid & entry_op[0];
  assign slot_held[1] = (count == 2'd2) & entry_op[1];
  assign slot_held[2] = release_pending;
  assign slot_id[2*ID_BITS +: ID_BITS] = release_id;
  assign slot_shift = pop;
  assign slot_move = release_take;
  assign slot_done = req_grant & grant_release;

  function automatic logic [CHANNELS*3-1:0] follow(
    input logic [CHANNELS*3-1:0] slots,
    input logic [CHANNELS-1:0]   shift,
    input logic [CHANNELS-1:0]   move,
    input logic [CHANNELS-1:0]   done
  );
    logic [CHANNELS*3-1:0] moved;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      moved[channel*3] = shift[channel] ? slots[channel*3+1] : slots[channel*3];
      moved[channel*3+1] = !shift[channel] & slots[channel*3+1];
      moved[channel*3+2] = move[channel] ? slots[channel*3] : slots[channel*3+2] & !done[channel];
    end
    moved[CHANNEL*3 +: 3] = '0;
    return moved;
  endfunction

  // The port notes every waiting header and release, and the ids are compared
  // in the next cycle from the buffer, which keeps the comparators off the
  // port paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fresh_entry <= count_next == 2'd2;
    end
  end

  assign fresh_id = slot_id[fresh_entry*ID_BITS +: ID_BITS];

  for (genvar slot = 0; slot < CHANNELS*3; slot++) begin : g_same_id
    assign same_id[slot] = every_slot_id[slot*ID_BITS +: ID_BITS] == fresh_id;
  end

  assign older_seen[0] = (fresh & !fresh_entry) ? older[0] & same_id : older[0];
  assign older_seen[1] = (fresh & fresh_entry) ? older[1] & same_id : older[1];
  assign older_seen[2] = older[2];

  assign older_taken = follow(every_slot_held, every_slot_shift, every_slot_move, every_slot_done);

  for (genvar slot = 0; slot < 3; slot++) begin : g_older_kept
    assign older_kept[slot] = follow(older_seen[slot], every_slot_shift, every_slot_move, every_slot_done);
  end

  always_ff @(posedge clk) begin
    if (accept & (count_next == 2'd1)) begin
      older[0] <= older_taken;
    end else if (pop & (count == 2'd2)) begin
      older[0] <= older_kept[1];
    end else begin
      older[0] <= older_kept[0];
    end
    if (accept & (count_next == 2'd2)) begin
      older[1] <= older_taken;
    end else begin
      older[1] <= older_kept[1];
    end
    if (release_take) begin
      older[2] <= older_kept[0];
    end else begin
      older[2] <= older_kept[2];
    end
  end

  assign req_later = present_release ? |older[2] : |older_seen[0];

  // Configuration
  logic [1:0] steer;

  assign req_steer = steer;
  assign pool_low_write = head_config & head_opcode == CFG_POOL_LOW;
  assign pool_low_value = entry_payload[0][CFG_ARG_LSB +: POOL_COUNT_BITS];
  assign status_clear = head_config & head_opcode == CFG_CLEAR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer <= 2'(CHANNEL);
    end else if (head_config & head_opcode == CFG_STEER) begin
      steer <= entry_payload[0][CFG_ARG_LSB +: 2];
    end
  end

  // Header register
  logic header_clk;

  // The crossbar can take a header in the cycle of its decision, and then the
  // header register is not needed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= (header_valid | decision_load) & !header_take;
    end
  end

  harq_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (decision_load),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_lane <= decision_lane;
    header_combine <= decision_combine;
    header_id <= decision_id;
    header_word <= decision_word;
  end

  // Hold after a header. The grant of a header's read comes with its mode. A
  // first transmission releases the hold there, and so does a retransmission
  // that is not combined. A combining one starts the wait for the lane's first
  // stored beat, which stands still while the header waits for the crossbar.
  logic       hold;
  logic       hold_next;
  logic       header_granted;
  logic       hold_release;
  logic [2:0] wait_count;

  assign header_granted = head_header & req_grant & !grant_release;
  assign hold_release = (header_granted & !decision_combine)
                      | (wait_count == 3'd1 & !header_valid);
  assign hold_next = (accept & port_header) | (hold & !hold_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      wait_count <= '0;
    end else begin
      hold <= hold_next;
      if (header_granted & decision_combine) begin
        wait_count <= decision_pool_head ? 3'(WAIT_POOL_PAGE) : 3'(WAIT_LANE_PAGE);
      end else if (wait_count != '0 & !header_valid) begin
        wait_count <= wait_count - 3'd1;
      end
    end
  end

  // Pause after group 0
  logic       pause_armed;
  logic [1:0] pause_beats;
  logic [2:0] pause_count;
  logic       pause_start;
  logic       pause_next;

  assign pause_start = accept & in_codeblock & pause_armed & (pause_beats == 2'd3);
  assign pause_next = pause_start | (pause_count > 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause_armed <= 1'b0;
      pause_beats <= '0;
      pause_count <= '0;
    end else begin
      if (header_granted & decision_combine & (req_groups != GROUPS_BITS'(1))) begin
        pause_armed <= 1'b1;
        pause_beats <= '0;
      end else if (accept & in_codeblock & pause_armed) begin
        pause_armed <= pause_beats != 2'd3;
        pause_beats <= pause_beats + 2'd1;
      end
      if (pause_start) begin
        pause_count <= 3'(PAUSE_GROUP_ONE);
      end else if (pause_count != '0) begin
        pause_count <= pause_count - 3'd1;
      end
    end
  end

  // Ready for the next beat. The port reset falls as soon as the core reset
  // is asserted, while the flop would show its old value at the next edge, so
  // the port is gated with it as well. No beat is then taken at that edge.
  logic ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= running & !hold_next & !pause_next & (count_next != 2'd2);
    end
  end

  assign in_ready = ready & port_rst_n;

endmodule
