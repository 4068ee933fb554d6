`timescale 1ns / 1ps

// Self-checking top-level testbench of harq_top

// The bench's large tasks are kept out of line (no_inline_task), because
// inlining every call into one initial block gave a C++ coroutine too large
// to compile in reasonable time. Out-of-line tasks touch only bench state
// that is read at clock edges, so the IMPURE scheduling warning is waived.
// Tasks that drive rst_n or ldpc_rst_n stay inline.
/* verilator lint_off IMPURE */
module harq_tb;
  import harq_pkg::*;
  import harq_ref_model_pkg::*;

  `include "tests/cases/harq_groups.svh"

  localparam int DATA_BOUND_CYCLES = 9;
  localparam int HEADER_BOUND_CYCLES = 16;
  localparam int CROSSING_PERIODS = 5;
  localparam real WORKLOAD_LLR_PER_CYCLE = 30.4;

  // in_ready is low for this many edges after the fourth data beat of a
  // combining codeblock of two or more groups
  localparam int PAUSE_EDGES = 5;

  // Latency is timed with ldpc_clk at this period. The crossing from a FIFO
  // write to out_valid then ends within the clk period after the write, so
  // the write is the last clk edge before the beat is loaded at out_.
  localparam int LATENCY_LDPC_PS = 100;
  localparam int LDPC_PERIOD_PS = 833;

  // Chain walks run one after another in the allocator, so a quiet point
  // waits this long for every page that was freed since the last one
  localparam int WALK_CYCLES_PER_PAGE = 4;

  // A wait fails after this many cycles with no beat taken or delivered, so
  // that a hung design ends its run early
  localparam int STALL_CYCLES = 5000;

  // Clocks and resets

  real clk_period_ns = 0.909;
  int clk_period_ps;
  int clk_high_ps;
  int clk_low_ps;
  int ldpc_high_ps = LDPC_PERIOD_PS - LDPC_PERIOD_PS / 2;
  int ldpc_low_ps = LDPC_PERIOD_PS / 2;
  bit ldpc_stopped = 0;
  logic clk = 0;
  logic ldpc_clk = 0;
  logic rst_n = 0;
  logic ldpc_rst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_period_ps = int'(clk_period_ns * 1000.0);
    clk_high_ps = clk_period_ps / 2;
    clk_low_ps = clk_period_ps - clk_high_ps;
    forever begin
      #(clk_high_ps * 1ps);
      clk = 0;
      #(clk_low_ps * 1ps);
      clk = 1;
    end
  end

  // The decoder clock starts out of phase and drifts against clk. It stops
  // low while ldpc_stopped is set.
  initial begin
    #(0.3ns);
    forever begin
      ldpc_clk = 1;
      #(ldpc_high_ps * 1ps);
      ldpc_clk = 0;
      #(ldpc_low_ps * 1ps);
      wait (!ldpc_stopped);
    end
  end

  function automatic void set_ldpc_period(int period_ps);
    ldpc_high_ps = period_ps - period_ps / 2;
    ldpc_low_ps = period_ps / 2;
  endfunction

  function automatic int ldpc_period_ps();
    return ldpc_high_ps + ldpc_low_ps;
  endfunction

  // Rising edge n of clk lies at n clk periods
  function automatic longint clk_edge_at(realtime when);
    return longint'(when * 1000.0) / clk_period_ps;
  endfunction

  function automatic longint clk_edge_before(realtime when);
    return (longint'(when * 1000.0) - 1) / clk_period_ps;
  endfunction

  // Design

  logic [CHANNELS-1:0] in_valid;
  logic [CHANNELS-1:0] in_ready;
  logic [CHANNELS*IN_BEAT_BITS-1:0] in_llr;
  logic [CHANNELS*TAG_BITS-1:0] in_tag;
  logic [CHANNELS-1:0] out_valid;
  logic [CHANNELS-1:0] out_ready;
  logic [CHANNELS*OUT_BEAT_BITS-1:0] out_llr;
  logic [POOL_COUNT_BITS-1:0] status_pool_free;
  logic status_pool_low;
  logic status_overflow;
  logic status_error;
  logic [ERROR_COUNT_BITS-1:0] status_error_count;
  logic [TOP_CHAINS-1:0] scan_out;

  harq_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ldpc_clk           (ldpc_clk),
    .ldpc_rst_n         (ldpc_rst_n),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_llr             (in_llr),
    .in_tag             (in_tag),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_llr            (out_llr),
    .status_pool_free   (status_pool_free),
    .status_pool_low    (status_pool_low),
    .status_overflow    (status_overflow),
    .status_error       (status_error),
    .status_error_count (status_error_count),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  // Bench state

  // A beat with a watched channel is held until that many codeblocks have
  // left it, and its gap counts from then on
  class stimulus_beat;
    in_beat_t llr;
    tag_t tag;
    codeblock block;
    int gap;
    int watched_channel = -1;
    int watched_blocks;
  endclass

  harq_model model;
  stimulus_beat stimulus [CHANNELS][$];
  stimulus_beat presented [CHANNELS];
  int in_stall_percent = 0;
  int out_stall_percent = 0;
  bit out_hold_low = 0;
  int out_allowance [CHANNELS] = '{default: -1};
  int header_allowance = 0;
  bit flush_inputs = 0;
  bit checking = 0;
  int failures = 0;
  int failure_limit = 1;
  string test_name;
  longint cycle = 0;
  longint last_progress = 0;
  bit reset_edge_seen = 1;
  logic [CHANNELS-1:0] valid_at_reset_edge;
  int beats_out [CHANNELS];
  int blocks_out [CHANNELS];
  realtime first_beat_time [CHANNELS][$];
  realtime beat_times [$];
  realtime load_time [CHANNELS];
  int padded_beats = 0;
  int cut_blocks = 0;
  int worst_data_cycles = 0;
  int worst_first_cycles = 0;
  int worst_crossing_edges = 0;
  int latency_beats = 0;
  bit pause_checks = 0;
  int pauses_checked = 0;
  int pauses_due = 0;
  bit accepted_now [CHANNELS];
  int pause_edges [CHANNELS] = '{default: 0};

  // The pause of a read-back of an open copy counts once the outcome is learnt
  int open_pause_edges [CHANNELS] = '{default: 0};
  expectation open_pause_item [CHANNELS];

  function automatic void fail(string message);
    /*verilator no_inline_task*/
    failures++;
    $display("%t BENCH FAIL %s: %s", $realtime, test_name, message);
    if (failures >= failure_limit) begin
      $finish;
    end
  endfunction

  function automatic void note(string message);
    /*verilator no_inline_task*/
    $display("%t %s: %s", $realtime, test_name, message);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Input drivers

  function automatic bit held(int c);
    stimulus_beat head;
    if (stimulus[c].size() == 0) begin
      return 0;
    end
    head = stimulus[c][0];
    return head.watched_channel >= 0 && blocks_out[head.watched_channel] < head.watched_blocks;
  endfunction

  always @(posedge clk) begin
    expectation watched;
    cycle <= cycle + 1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (pause_edges[c] > 0) begin
        if (in_ready[c]) begin
          fail($sformatf("channel %0d: in_ready high %0d edges after the fourth data beat of a combine",
                         c, PAUSE_EDGES + 1 - pause_edges[c]));
        end
        pause_edges[c]--;
      end
      // A write through an element of a handle array counts in Verilator as
      // a write of the array, and an array that is only ever written can be
      // made a local of this block, empty again at the next edge. The handle
      // is read into a variable first, so that the array is kept.
      if (open_pause_edges[c] > 0) begin
        watched = open_pause_item[c];
        if (in_ready[c]) begin
          watched.pause_broken = 1;
        end
        open_pause_edges[c]--;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      accepted_now[c] = 0;
      if (in_valid[c] && in_ready[c] && presented[c] != null) begin
        accepted_now[c] = rst_n;
        if (!rst_n) begin
          note($sformatf("channel %0d beat taken as the core reset hit it, lost", c));
        end else begin
          model.accept(c, presented[c].llr, presented[c].tag, $realtime, presented[c].block);
        end
        last_progress = cycle;
        presented[c] = null;
      end
    end
    model.accept_cycle_done();

    // Pause after group 0 of a combine
    for (int c = 0; c < CHANNELS; c++) begin
      if (accepted_now[c] && pause_checks && model.waiting[c].size() == 0
          && model.beat_index[c] == GROUP_BEATS && model.current_expect[c] != null
          && model.current_expect[c].mode == MODE_COMBINE
          && model.current_expect[c].beats > GROUP_BEATS) begin
        if (model.current_expect[c].open_read) begin
          open_pause_item[c] = model.current_expect[c];
          open_pause_item[c].pause_watched = 1;
          open_pause_edges[c] = PAUSE_EDGES;
        end else begin
          pause_edges[c] = PAUSE_EDGES;
          pauses_checked++;
        end
      end
    end
    if (flush_inputs) begin
      for (int c = 0; c < CHANNELS; c++) begin
        stimulus[c].delete();
        presented[c] = null;
      end
      flush_inputs = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (presented[c] == null && stimulus[c].size() > 0 && !held(c)) begin
        if (stimulus[c][0].gap > 0) begin
          stimulus[c][0].gap--;
        end else if (!chance(in_stall_percent)) begin
          presented[c] = stimulus[c].pop_front();
        end
      end
      in_valid[c] <= presented[c] != null;
      if (presented[c] != null) begin
        in_llr[c*IN_BEAT_BITS +: IN_BEAT_BITS] <= presented[c].llr;
        in_tag[c*TAG_BITS +: TAG_BITS] <= presented[c].tag;
      end else begin
        in_llr[c*IN_BEAT_BITS +: IN_BEAT_BITS] <= in_beat_t'({$urandom, $urandom});
        in_tag[c*TAG_BITS +: TAG_BITS] <= tag_t'($urandom);
      end
    end
  end

  // Port rules on the core side

  always @(posedge clk) begin
    if (checking && !rst_n) begin
      if (in_ready != '0) begin
        fail($sformatf("in_ready %b at a clk edge during the core reset", in_ready));
      end
      if (!reset_edge_seen) begin
        valid_at_reset_edge = in_valid;
        reset_edge_seen = 1;
      end
    end
    if (checking && rst_n) begin
      if ($isunknown({in_ready, status_pool_free, status_pool_low, status_overflow, status_error,
                      status_error_count})) begin
        fail("unknown value on a core-side control output");
      end
      if (status_pool_free > POOL_PAGES) begin
        fail($sformatf("status_pool_free %0d above %0d", status_pool_free, POOL_PAGES));
      end
    end
  end

  // Output monitors

  always @(posedge ldpc_clk) begin
    if (checking) begin
      if ($isunknown(out_valid)) begin
        fail("unknown value on out_valid");
      end
      if (!ldpc_rst_n && out_valid != '0) begin
        fail($sformatf("out_valid %b at an ldpc_clk edge during the decoder-side reset", out_valid));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (out_valid[c] && model.expected[c].size() > 0) begin
          model.expected[c][0].presented = 1;
        end
        if (out_valid[c] && out_ready[c]) begin
          check_beat(c, out_llr[c*OUT_BEAT_BITS +: OUT_BEAT_BITS]);
        end

        // The output register loads at an edge where it is empty or taken
        if (!out_valid[c] || out_ready[c]) begin
          load_time[c] = $realtime;
        end
      end
    end
    // A channel with an allowance takes that many more beats, then holds
    for (int c = 0; c < CHANNELS; c++) begin
      if (out_valid[c] && out_ready[c] && out_allowance[c] > 0) begin
        out_allowance[c]--;
      end
      out_ready[c] <= !out_hold_low && !chance(out_stall_percent) && out_allowance[c] != 0;
    end
  end

  function automatic bit beat_matches(expectation item, out_beat_t beat);
    int index;
    index = item.seen;
    return (item.match_main && beat == item.data[index])
        || (item.has_alternative && item.match_alternative && beat == item.alternative[index]);
  endfunction

  // After a decoder-side reset the rest of a codeblock whose first beat was
  // taken is dropped. One whose first beat was only offered comes out whole.
  function automatic void resynchronize(int c);
    /*verilator no_inline_task*/
    if (model.expected[c].size() > 0 && model.expected[c][0].seen > 0) begin
      note($sformatf("channel %0d: rest of id %0d dropped after beat %0d of %0d", c,
                     model.expected[c][0].id, model.expected[c][0].seen, model.expected[c][0].beats));
      void'(model.expected[c].pop_front());
      blocks_out[c]++;
    end
  endfunction

  function automatic void check_beat(int c, out_beat_t beat);
    /*verilator no_inline_task*/
    expectation item;
    int index;
    bit accepted;
    bit main_ok;
    bit other_ok;
    realtime now;
    now = $realtime;
    if (model.expected[c].size() == 0) begin
      fail($sformatf("channel %0d: beat %h with no codeblock due", c, beat));
      return;
    end
    item = model.expected[c][0];
    index = item.seen;
    accepted = index < item.accept_time.size();
    if (index == 0) begin
      first_beat_time[c].push_back(now);
    end
    if (item.padding || (item.cut_allowed && beat == '0 && (!accepted || !beat_matches(item, beat)))) begin
      if (beat != '0) begin
        fail($sformatf("channel %0d id %0d beat %0d: %h after padding began, zero due", c, item.id,
                       index, beat));
      end
      if (!item.padding) begin
        cut_blocks++;
      end
      item.padding = 1;
      padded_beats++;
    end else begin
      if (!accepted) begin
        fail($sformatf("channel %0d id %0d beat %0d left before its input beat was accepted", c,
                       item.id, index));
        return;
      end
      main_ok = item.match_main && beat == item.data[index];
      other_ok = item.has_alternative && item.match_alternative && beat == item.alternative[index];
      item.match_main = main_ok;
      item.match_alternative = other_ok;
      if (!main_ok && !other_ok && item.block.case_name != "" && item.mode == MODE_COMBINE
          && beat == pack_out(item.block.llr, index * BEAT_LLRS)) begin
        fail($sformatf("%s: retransmission of id %0d left uncombined at beat %0d of %0d (%h, combined %h due), so its stored copy was lost",
                       item.block.case_name, item.id, index, item.beats, beat, item.data[index]));
      end else if (!main_ok && !other_ok && item.block.case_name != "") begin
        fail($sformatf("%s: channel %0d id %0d (%s) beat %0d of %0d: got %h, expected %h",
                       item.block.case_name, c, item.id,
                       item.mode == MODE_COMBINE ? "combine" : "first", index, item.beats, beat,
                       item.data[index]));
      end else if (!main_ok && !other_ok) begin
        fail($sformatf("channel %0d id %0d (%s) beat %0d of %0d: got %h, expected %h", c, item.id,
                       item.mode == MODE_COMBINE ? "combine" : "first", index, item.beats, beat,
                       item.data[index]));
      end

      if (item.check_latency) begin
        check_latency(c, item, index);
      end
    end
    beat_times.push_back(now);
    last_progress = cycle;
    beats_out[c]++;
    item.seen++;
    if (item.seen == item.beats) begin
      void'(model.expected[c].pop_front());
      blocks_out[c]++;
      item.done = 1;
      if (pause_checks && item.mode == MODE_COMBINE && item.beats > GROUP_BEATS && !item.open_read) begin
        pauses_due++;
      end
      if (item.mode == MODE_COMBINE && model.transient[item.lane] >= 2) begin
        model.transient[item.lane] -= 2;
      end
      if (model.old_pool[item.lane] >= item.old_pool_pages) begin
        model.old_pool[item.lane] -= item.old_pool_pages;
      end
      if (item.partner != null && item.partner.done) begin
        resolve_pair(item);
      end
      if (item.open_read) begin
        model.resolve_read(item);
        learnt_pauses();
      end
    end
  endfunction

  // A read-back of an open copy that turned out a combine owes its pause
  function automatic void learnt_pauses();
    /*verilator no_inline_task*/
    foreach (model.resolved_now[i]) begin
      expectation item;
      item = model.resolved_now[i];
      if (pause_checks && item.resolved_mode == MODE_COMBINE && item.beats > GROUP_BEATS) begin
        pauses_due++;
        if (item.pause_watched) begin
          pauses_checked++;
        end
        if (item.pause_broken) begin
          fail($sformatf("channel %0d: in_ready high during the pause after the fourth data beat of id %0d, a combine",
                         item.channel, item.id));
        end
      end
    end
    model.resolved_now.delete();
  endfunction

  // Both bounds in core cycles, from the clk edge that took the beat or the
  // header to the clk edge that wrote the beat into its FIFO
  function automatic void check_latency(int c, expectation item, int index);
    /*verilator no_inline_task*/
    longint write_edge;
    int data_cycles;
    int crossing_ps;
    int crossing_edges;
    if (ldpc_period_ps() != LATENCY_LDPC_PS) begin
      fail($sformatf("latency checked with ldpc_clk at %0d ps, not %0d ps", ldpc_period_ps(),
                     LATENCY_LDPC_PS));
      return;
    end
    write_edge = clk_edge_before(load_time[c]);
    data_cycles = int'(write_edge - clk_edge_at(item.accept_time[index]));
    crossing_ps = int'(longint'(load_time[c] * 1000.0) - write_edge * clk_period_ps);
    crossing_edges = (crossing_ps + LATENCY_LDPC_PS - 1) / LATENCY_LDPC_PS;
    latency_beats++;
    if (data_cycles > worst_data_cycles) begin
      worst_data_cycles = data_cycles;
    end
    if (crossing_edges > worst_crossing_edges) begin
      worst_crossing_edges = crossing_edges;
    end
    if (data_cycles > DATA_BOUND_CYCLES) begin
      fail($sformatf("channel %0d id %0d beat %0d of %0d: FIFO write %0d core cycles after the beat was taken, bound %0d",
                     c, item.id, index, item.beats, data_cycles, DATA_BOUND_CYCLES));
    end
    if (crossing_ps > CROSSING_PERIODS * LATENCY_LDPC_PS) begin
      fail($sformatf("channel %0d id %0d beat %0d: out_valid %0d ps after the FIFO write, bound %0d ldpc_clk periods",
                     c, item.id, index, crossing_ps, CROSSING_PERIODS));
    end
    if (index == 0) begin
      int first_cycles;
      first_cycles = int'(write_edge - clk_edge_at(item.header_time));
      if (first_cycles > worst_first_cycles) begin
        worst_first_cycles = first_cycles;
      end
      if (first_cycles > HEADER_BOUND_CYCLES + header_allowance) begin
        fail($sformatf("channel %0d id %0d (%s, %0d beats): first beat written %0d core cycles after its header, bound %0d",
                       c, item.id, item.mode == MODE_COMBINE ? "combine" : "first", item.beats,
                       first_cycles, HEADER_BOUND_CYCLES + header_allowance));
      end
    end
  endfunction

  function automatic void latency_summary(string where);
    /*verilator no_inline_task*/
    note($sformatf("%s: data %0d of %0d core cycles, first beat %0d of %0d, crossing %0d ldpc_clk edges, %0d beats timed",
                   where, worst_data_cycles, DATA_BOUND_CYCLES, worst_first_cycles,
                   HEADER_BOUND_CYCLES + header_allowance, worst_crossing_edges, latency_beats));
  endfunction

  // Two same-cycle headers of one id: both channels must show the same order
  function automatic void resolve_pair(expectation item);
    /*verilator no_inline_task*/
    expectation first;
    expectation second;
    bit main_order;
    first = item.partner.alternative_final != null ? item : item.partner;
    second = item.partner.alternative_final != null ? item.partner : item;
    main_order = first.match_main && second.match_main;
    if (!main_order && !(first.match_alternative && second.match_alternative)) begin
      fail($sformatf("id %0d on channels %0d and %0d: outputs fit neither order", first.id,
                     first.channel, second.channel));
      return;
    end
    note($sformatf("id %0d: channel %0d was served %s", first.id, first.channel,
                   main_order ? "first" : "second"));
    if (!main_order) begin
      model.desc[first.id] = second.alternative_final;
    end
  endfunction

  // Stimulus

  function automatic int small_llr();
    /*verilator no_inline_task*/
    int magnitude;
    int draw;
    draw = $urandom_range(99);
    if (draw < 30) begin
      magnitude = 0;
    end else if (draw < 55) begin
      magnitude = 1;
    end else if (draw < 70) begin
      magnitude = 2;
    end else if (draw < 80) begin
      magnitude = 3;
    end else begin
      magnitude = $urandom_range(15, 4);
    end
    return $urandom_range(1) ? -magnitude : magnitude;
  endfunction

  // Styles: 0 small, 1 uniform, 2 large (stored raw), 3 zero, 4 fixed cases
  function automatic codeblock make_block(int id, bit ndi, int groups, int style);
    /*verilator no_inline_task*/
    codeblock block;
    block = new(id, ndi, groups);
    for (int g = 0; g < groups; g++) begin
      for (int i = 0; i < GROUP_LLRS; i++) begin
        int value;
        case (style)
          0: value = small_llr();
          1: value = int'($urandom_range(63)) - 32;
          2: value = $urandom_range(1) ? -int'($urandom_range(32, 20)) : int'($urandom_range(31, 20));
          3: value = 0;
          default: begin
            case (g % 5)
              0: value = CASE_ZERO_GROUP[i];
              1: value = CASE_FITS_224[i];
              2: value = CASE_OVER_224[i];
              3: value = CASE_MAX_MAGNITUDE[i];
              default: value = small_llr();
            endcase
          end
        endcase
        block.llr.push_back(value);
      end
    end
    return block;
  endfunction

  // Groups that take k up and down through every value, most of them coded.
  // A and N follow the encoder of a first transmission. Each group is the
  // best of a few random groups of every size at bringing (A + 49N/128)/N
  // towards the middle of the next k's range, and a coded group beats a raw
  // one that is nearly as good. Magnitudes of 32 alone reach k = 5, and the
  // doubled copy of a combine covers the rest.
  localparam int K_SWEEP [10] = '{0, 1, 2, 3, 4, 5, 4, 3, 2, 1};

  function automatic int sweep_magnitude(int level);
    int draw;
    draw = $urandom_range(99);
    if (level < 0) begin
      return (draw < 90) ? 0 : $urandom_range(1);
    end
    if (level > K_MAX) begin
      return (draw < 80) ? 32 : $urandom_range(32, 28);
    end
    if (draw < 10) begin
      return 0;
    end
    if (draw < 25) begin
      return $urandom_range(32);
    end
    return ((2 << level) - 1 > 32) ? $urandom_range(32, (1 << level) / 2)
                                   : $urandom_range((2 << level) - 1, (1 << level) / 2);
  endfunction

  function automatic codeblock make_sweep_block(int id, int groups);
    /*verilator no_inline_task*/
    codeblock block;
    int acc;
    int cnt;
    block = new(id, 1, groups);
    acc = 0;
    cnt = 0;
    for (int g = 0; g < groups; g++) begin
      real ideal;
      real best_score;
      int best [GROUP_LLRS];
      int best_mags [GROUP_LLRS];
      ideal = 1.41 * (1 << K_SWEEP[(g / 3) % 10]);
      best_score = 1.0e9;
      for (int level = -1; level <= K_MAX + 1; level++) begin
        for (int attempt = 0; attempt < 2; attempt++) begin
          int trial [GROUP_LLRS];
          int mags [GROUP_LLRS];
          int next_acc;
          int next_cnt;
          real ratio;
          real score;
          for (int i = 0; i < GROUP_LLRS; i++) begin
            mags[i] = sweep_magnitude(level);
            trial[i] = (mags[i] == 32 || (mags[i] != 0 && $urandom_range(1))) ? -mags[i] : mags[i];
          end
          next_acc = acc;
          next_cnt = cnt;
          void'(group_stored_bits(mags, g, next_acc, next_cnt));
          ratio = real'(next_acc + 49 * next_cnt / 128) / next_cnt;
          score = ((ratio > ideal) ? ratio - ideal : ideal - ratio) / ideal;
          if (coded_group_bits(mags, code_k(acc, cnt)) > MAX_CODED_BITS) begin
            score += 0.3;
          end
          if (score < best_score) begin
            best_score = score;
            best = trial;
            best_mags = mags;
          end
        end
      end
      void'(group_stored_bits(best_mags, g, acc, cnt));
      foreach (best[i]) begin
        block.llr.push_back(best[i]);
      end
    end
    return block;
  endfunction

  // Groups 0 to last - 1 of -32 are stored raw and hold A/N at 32, so the
  // last group is coded at k = 5. Its 224 bits are four steps of 32, 32, 32, 0,
  // one step of 32s and three steps of zeros.
  function automatic codeblock make_k5_block(int id, int last);
    /*verilator no_inline_task*/
    codeblock block;
    int mags [GROUP_LLRS];
    int acc;
    int cnt;
    block = new(id, 1, last + 1);
    for (int i = 0; i < last * GROUP_LLRS; i++) begin
      block.llr.push_back(-32);
    end
    for (int i = 0; i < GROUP_LLRS; i++) begin
      int value;
      if (i < 16) begin
        value = (i % 4 == 3) ? 0 : -32;
      end else begin
        value = (i < 20) ? -32 : 0;
      end
      block.llr.push_back(value);
      mags[i] = -value;
    end
    acc = 32 * GROUP_LLRS * last;
    cnt = GROUP_LLRS * last;
    if (code_k(acc, cnt) != K_MAX || coded_group_bits(mags, K_MAX) != MAX_CODED_BITS) begin
      fail($sformatf("codeblock %0d: last group not coded at k = %0d in %0d bits", id, K_MAX,
                     MAX_CODED_BITS));
    end
    return block;
  endfunction

  // Retransmission of a codeblock: the same LLRs again, or zeros, which
  // return the stored copy unchanged
  function automatic codeblock repeat_block(codeblock block, bit zero);
    /*verilator no_inline_task*/
    codeblock again;
    again = new(block.id, 0, block.groups);
    foreach (block.llr[i]) begin
      again.llr.push_back(zero ? 0 : block.llr[i]);
    end
    return again;
  endfunction

  // A first transmission whose stored copy ends at most 64 bits short of
  // `pages` full pages. Small LLRs fill most of it, then groups of zeros and
  // ones, whose coded length moves in steps of one or two bits, close it.
  function automatic codeblock make_exact_block(int id, int pages);
    /*verilator no_inline_task*/
    codeblock block;
    int acc;
    int cnt;
    int left;
    int attempt;

    // A draw that cannot get close enough is drawn again
    attempt = 0;
    do begin
      block = new(id, 1, 0);
      acc = 0;
      cnt = 0;
      left = pages * PAGE_BITS;
      while (left > 64) begin
        int values [GROUP_LLRS];
        int mags [GROUP_LLRS];
        int next_acc;
        int next_cnt;
        int bits;
        int ones;
        ones = 32;
        do begin
          for (int i = 0; i < GROUP_LLRS; i++) begin
            if (left > 400) begin
              values[i] = small_llr();
            end else begin
              values[i] = (i < ones) ? ($urandom_range(1) ? 1 : -1) : 0;
            end
            mags[i] = values[i] < 0 ? -values[i] : values[i];
          end
          next_acc = acc;
          next_cnt = cnt;
          bits = group_stored_bits(mags, block.groups, next_acc, next_cnt);
          ones--;
        end while (left <= 400 && ones >= 0 && (bits > left || (left - bits > 64 && left - bits < 110)));
        if (bits > left || (left <= 400 && left - bits > 64 && left - bits < 110)) begin
          break;
        end
        acc = next_acc;
        cnt = next_cnt;
        left -= bits;
        block.groups++;
        foreach (values[i]) begin
          block.llr.push_back(values[i]);
        end
      end
      attempt++;
    end while (left > 64 && attempt < 8);
    if (left > 64) begin
      fail($sformatf("codeblock %0d ends %0d bits short of %0d pages", id, left, pages));
    end
    return block;
  endfunction

  // A first transmission of 25 groups leaves N = 160 in its descriptor. Its
  // first groups are CASE_K_EDGE, so that a combine of it with zeros codes
  // groups 1 and 2 at k = 2 close to the bound, where a larger N would give
  // k = 1 and 80 bits more a group. The other groups are drawn until the
  // combined copy ends in the last 64 bits of its page.
  localparam int K_EDGE_GROUPS = 25;
  localparam int K_EDGE_LEAD = 7;

  function automatic codeblock make_k_edge_block(int id);
    /*verilator no_inline_task*/
    codeblock block;
    int acc;
    int cnt;
    int bits;
    do begin
      block = new(id, 1, K_EDGE_GROUPS);
      for (int g = 0; g < K_EDGE_GROUPS; g++) begin
        for (int i = 0; i < GROUP_LLRS; i++) begin
          int value;
          if (g < K_EDGE_LEAD) begin
            value = CASE_K_EDGE[i];
          end else begin
            value = $urandom_range(8);
            value = $urandom_range(1) ? -value : value;
          end
          block.llr.push_back(value);
        end
      end
      acc = 0;
      cnt = 0;
      void'(stream_bits(block.llr, acc, cnt));
      bits = stream_bits(block.llr, acc, cnt);
    end while (bits > PAGE_BITS || bits <= PAGE_BITS - 64);
    return block;
  endfunction

  // Groups of raw data that fill at most `pages` pages
  function automatic int groups_for_pages(int pages);
    return pages * PAGE_BITS / (GROUP_HEADER_BITS + RAW_BODY_BITS);
  endfunction

  function automatic stimulus_beat beat_of(in_beat_t llr, tag_t tag, codeblock block, int gap);
    stimulus_beat beat;
    beat = new();
    beat.llr = llr;
    beat.tag = tag;
    beat.block = block;
    beat.gap = gap;
    return beat;
  endfunction

  function automatic void send_block(int c, codeblock block, int gap = 0);
    /*verilator no_inline_task*/
    stimulus[c].push_back(beat_of(header_payload(block.id, block.ndi, block.groups),
                                  make_tag(KIND_HEADER, 0), block, gap));
    for (int b = 0; b < block.beats(); b++) begin
      stimulus[c].push_back(beat_of(pack_in(block.llr, b * BEAT_LLRS), block.data_tag(b), null, 0));
    end
  endfunction

  function automatic codeblock send(int c, int id, bit ndi, int groups, int style, int gap = 0);
    /*verilator no_inline_task*/
    codeblock block;
    block = make_block(id, ndi, groups, style);
    send_block(c, block, gap);
    return block;
  endfunction

  function automatic void send_config(int c, int opcode, int argument, int gap = 0);
    /*verilator no_inline_task*/
    stimulus[c].push_back(beat_of(config_payload(opcode, argument), make_tag(KIND_CONFIG, 0), null, gap));
  endfunction

  function automatic void send_beat(int c, in_beat_t llr, tag_t tag, int gap = 0);
    /*verilator no_inline_task*/
    stimulus[c].push_back(beat_of(llr, tag, null, gap));
  endfunction

  function automatic void send_release(int c, int id, int gap = 0);
    /*verilator no_inline_task*/
    send_config(c, CFG_RELEASE, id, gap);
  endfunction

  // Waiting

  function automatic bit inputs_drained();
    for (int c = 0; c < CHANNELS; c++) begin
      if (stimulus[c].size() > 0 || presented[c] != null) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string pending_summary();
    /*verilator no_inline_task*/
    string text;
    text = "";
    for (int c = 0; c < CHANNELS; c++) begin
      text = {text, $sformatf(" ch%0d: %0d to send, %0d waiting, %0d codeblocks due", c,
                              stimulus[c].size() + (presented[c] != null), model.waiting[c].size(),
                              model.expected[c].size())};
      if (model.expected[c].size() > 0) begin
        text = {text, $sformatf(" (id %0d at beat %0d of %0d)", model.expected[c][0].id,
                                model.expected[c][0].seen, model.expected[c][0].beats)};
      end
    end
    return text;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit stalled();
    return cycle - last_progress > STALL_CYCLES;
  endfunction

  // Everything sent has come out, then time for write-backs and chain walks
  task automatic wait_quiet(int settle_cycles = 200);
    /*verilator no_inline_task*/
    last_progress = cycle;
    while (!inputs_drained() || !model.idle()) begin
      @(posedge clk);
      if (stalled()) begin
        fail($sformatf("no progress for %0d cycles:%s", STALL_CYCLES, pending_summary()));
        return;
      end
    end
    wait_cycles(settle_cycles + WALK_CYCLES_PER_PAGE * model.pages_to_walk());
  endtask

  // Status outputs against the model at a quiet point
  task automatic check_status(string where);
    /*verilator no_inline_task*/
    int expected_free;
    int tolerance;
    int difference;
    int open_errors;
    int open_pool;
    int open_own;
    @(posedge clk);
    open_errors = model.error_open.size();
    if (!model.learn_errors(int'(status_error_count))) begin
      fail($sformatf("%s: status_error_count %0d, model %0d (%0d more open)", where,
                     status_error_count, model.error_count, open_errors));
    end
    if (status_error != (model.error_count != 0)) begin
      fail($sformatf("%s: status_error %0d with %0d errors counted", where, status_error,
                     model.error_count));
    end
    if (!model.overflow_explained()) begin
      fail($sformatf("%s: status_overflow was 1 with only open copies to set it, and every one was stored",
                     where));
    end
    if (!model.learn_overflow(status_overflow)) begin
      fail($sformatf("%s: status_overflow %0d, model %0d", where, status_overflow,
                     model.overflow_flag));
    end
    learnt_pauses();

    // Open copies not yet read back are counted as the model placed them.
    // Their pool pages are free if they overflowed, and their own pages can
    // be in the pool instead.
    expected_free = POOL_PAGES - model.predicted_pool_used();
    tolerance = model.pool_tolerance();
    open_pool = model.open_pool_pages();
    open_own = model.open_own_pages();
    difference = int'(status_pool_free) - expected_free;
    if (difference > tolerance + open_pool || -difference > tolerance + open_own) begin
      fail($sformatf("%s: status_pool_free %0d, model %0d (tolerance %0d, open copies %0d more or %0d fewer)",
                     where, status_pool_free, expected_free, tolerance, open_pool, open_own));
    end
    if (status_pool_low != (int'(status_pool_free) < model.pool_low_threshold)) begin
      fail($sformatf("%s: status_pool_low %0d with %0d free and threshold %0d", where,
                     status_pool_low, status_pool_free, model.pool_low_threshold));
    end
    note($sformatf("%s: pool free %0d (model %0d +- %0d), lane pages %0d %0d %0d %0d, errors %0d, overflow %0d",
                   where, status_pool_free, expected_free, tolerance, model.lane_pages(0),
                   model.lane_pages(1), model.lane_pages(2), model.lane_pages(3), status_error_count,
                   status_overflow));
    if (model.open_copies() > 0) begin
      note($sformatf("%s: %0d copies still open, counted as stored above (%0d of their pages in the pool, %0d own)",
                     where, model.open_copies(), open_pool, open_own));
    end
    model.settle();
  endtask

  // Resets

  task automatic wait_ready(int limit = 2000);
    /*verilator no_inline_task*/
    int waited;
    waited = 0;
    while (in_ready != '1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("in_ready %b still low %0d cycles after the core reset", in_ready, limit));
        return;
      end
    end
  endtask

  task automatic power_on_reset();
    rst_n = 0;
    ldpc_rst_n = 0;
    out_hold_low = 0;
    repeat (12) @(posedge clk);
    #(0.2ns);
    ldpc_rst_n = 1;
    rst_n = 1;
    repeat (4) @(posedge ldpc_clk);
    checking = 1;
    wait_ready();
    note($sformatf("ready after reset at cycle %0d", cycle));
  endtask

  // Point `step` of `points` spread over a clock period, 1 ps from either edge
  function automatic int spread_ps(int step, int period_ps, int points);
    return 1 + (period_ps - 2) * (step % points) / (points - 1);
  endfunction

  // Core reset in mid-traffic, asserted `offset_ps` after a clk edge:
  // stimulus is cut, and the next header waits at the port. With ldpc_clk
  // stopped nothing can leave in the meantime, so codeblocks lost inside
  // the block are dropped at once.
  task automatic core_reset(int low_cycles, int offset_ps);
    @(posedge clk);
    #(offset_ps * 1ps);
    rst_n = 0;
    reset_edge_seen = 0;
    model.core_reset();
    flush_inputs = 1;
    repeat (low_cycles) @(posedge clk);
    #(0.1ns);
    rst_n = 1;
    if (!ldpc_stopped) begin
      repeat (8) @(posedge ldpc_clk);
    end
    model.drop_lost();
  endtask

  // Decoder-side reset from now on. No beat is taken while it is low, and at
  // its end the rest of a codeblock started at out_ is dropped.
  task automatic assert_ldpc_reset(int low_cycles);
    ldpc_rst_n = 0;
    repeat (low_cycles) @(posedge ldpc_clk);
    #(0.1ns);
    ldpc_rst_n = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      resynchronize(c);
    end
  endtask

  task automatic ldpc_reset(int low_cycles, int offset_ps);
    @(posedge ldpc_clk);
    #(offset_ps * 1ps);
    assert_ldpc_reset(low_cycles);
  endtask

  // Runs

  task automatic run_workload();
    /*verilator no_inline_task*/
    localparam int BLOCKS = 16;
    localparam int GROUPS = 2048 / GROUP_LLRS;
    real llr_per_cycle;
    for (int c = 0; c < CHANNELS; c++) begin
      int base;
      base = 32 * c;
      for (int pair = 0; pair < BLOCKS / 4; pair++) begin
        int first_id;
        first_id = base + 2 * (pair % 8);
        void'(send(c, first_id, 1, GROUPS, 0));
        if (pair > 0) begin
          send_release(c, base + 2 * ((pair - 1) % 8));
          send_release(c, base + 2 * ((pair - 1) % 8) + 1);
        end
        void'(send(c, first_id + 1, 1, GROUPS, 0));
        void'(send(c, first_id, 0, GROUPS, 0));
        void'(send(c, first_id + 1, 0, GROUPS, 0));
      end
    end
    wait_quiet();
    check_status("workload");

    measured_window(2, BLOCKS - 2, llr_per_cycle);
    $display("FIGURE llr_per_cycle %.2f", llr_per_cycle);
    if (llr_per_cycle < WORKLOAD_LLR_PER_CYCLE) begin
      fail($sformatf("%.2f LLRs per cycle, at least %.1f due", llr_per_cycle, WORKLOAD_LLR_PER_CYCLE));
    end
  endtask

  task automatic run_latency();
    /*verilator no_inline_task*/
    set_ldpc_period(LATENCY_LDPC_PS);
    model.latency_checks = 1;
    pause_checks = 1;

    // Each channel alone, short codeblocks, lane head pages
    for (int c = 0; c < CHANNELS; c++) begin
      int base;
      base = 32 * c;
      void'(send(c, base, 1, 5, 4));
      void'(send(c, base + 1, 1, 40, 2));
      void'(send(c, base + 2, 1, 1, 0));
      void'(send(c, base, 0, 5, 4));
      void'(send(c, base + 1, 0, 40, 1));
      void'(send(c, base + 2, 0, 1, 0));
      void'(send(c, base, 0, 5, 0));
      wait_quiet(100);
    end
    check_status("lane head pages");

    // Own pages of the lane used up, so the next heads are pool pages. Every
    // channel takes its turn, because each input stage pauses on its own.
    for (int c = 0; c < CHANNELS; c++) begin
      int base;
      base = 32 * c;
      void'(send(c, base + 10, 1, groups_for_pages(35), 2));
      wait_quiet(100);
      void'(send(c, base + 11, 1, 2, 0));
      void'(send(c, base + 12, 1, 30, 4));
      wait_quiet(100);
      void'(send(c, base + 11, 0, 2, 1));
      void'(send(c, base + 12, 0, 30, 0));
      void'(send(c, base + 11, 0, 2, 2));
      void'(send(c, base + 12, 0, 30, 2));
      wait_quiet(100);
      check_status($sformatf("pool head pages, channel %0d", c));
      for (int k = 10; k < 13; k++) begin
        send_release(c, base + k);
      end
      wait_quiet(100);
      check_status($sformatf("pool head pages released, channel %0d", c));
    end
    latency_summary("short codeblocks");
    back_to_back_latency();
    latency_summary("series");
    exhausted_lane_latency();
    latency_summary("latency");
    model.latency_checks = 0;
    pause_checks = 0;
    if (pauses_due == 0 || pauses_checked != pauses_due) begin
      fail($sformatf("%0d pauses after group 0 checked, %0d due", pauses_checked, pauses_due));
    end
    note($sformatf("%0d pauses after group 0 checked", pauses_checked));
  endtask

  // Channel 0 alone stores codeblocks of 1 + (7j mod 70) groups as ids j = 0
  // to 23 and then combines them back to back, so that every length follows
  // a different one. The stored contents cycle through the drawing styles.
  // The series fills the own pages of lane 0 and goes on into the pool. The
  // longer codeblocks are combined with zeros, which keeps each new copy the
  // size of the old one, so that it still fits. Every fourth codeblock is
  // then combined once more on its own.
  localparam int SERIES_BLOCKS = 24;

  function automatic int series_groups(int j);
    return 1 + (7 * j) % 70;
  endfunction

  task automatic back_to_back_latency();
    /*verilator no_inline_task*/
    release_all();
    wait_quiet(100);
    for (int j = 0; j < SERIES_BLOCKS; j++) begin
      void'(send(0, j, 1, series_groups(j), j % 5));
    end
    wait_quiet(100);
    check_status("series stored");
    for (int j = 0; j < SERIES_BLOCKS; j++) begin
      void'(send(0, j, 0, series_groups(j), series_groups(j) > 15 ? 3 : (j + 2) % 5));
    end
    wait_quiet(100);
    check_status("series combined back to back");
    for (int j = 0; j < SERIES_BLOCKS; j += 4) begin
      void'(send(0, j, 0, series_groups(j), 3));
      wait_quiet(20);
    end
    check_status("series combined one at a time");
    release_all();
    wait_quiet(100);

    // A 4-group combine right behind a 3-group one, in each style
    for (int style = 0; style < 5; style++) begin
      void'(send(0, 30 + 2 * style, 1, 3, style));
      void'(send(0, 31 + 2 * style, 1, 4, (style + 1) % 5));
    end
    wait_quiet(100);
    for (int style = 0; style < 5; style++) begin
      void'(send(0, 30 + 2 * style, 0, 3, style));
      void'(send(0, 31 + 2 * style, 0, 4, style));
    end
    wait_quiet(100);
    check_status("4-group combines behind 3-group ones");
    release_all();
    wait_quiet(100);
  endtask

  // Kinds of LLRs: 0 uniform, 1 to 3 Gaussian with a spread of 2, 4 and 8,
  // 4 zero, 5 at -32 or 31, 6 sparse, 7 from -1 to 1
  localparam int LLR_KINDS = 8;

  function automatic int kind_llr(int kind);
    /*verilator no_inline_task*/
    int sum;
    int value;
    case (kind)
      0: value = int'($urandom_range(63)) - 32;
      1, 2, 3: begin
        sum = 0;
        for (int i = 0; i < 12; i++) begin
          sum += int'($urandom_range(999));
        end
        value = int'((real'(sum) / 1000.0 - 6.0) * real'(1 << kind));
        value = (value > 31) ? 31 : (value < -32) ? -32 : value;
      end
      4: value = 0;
      5: value = $urandom_range(1) ? -32 : 31;
      6: value = chance(10) ? int'($urandom_range(63)) - 32 : 0;
      default: value = int'($urandom_range(2)) - 1;
    endcase
    return value;
  endfunction

  // One kind for the whole codeblock, or a kind drawn for each group
  function automatic void draw_kinds(int groups, ref int kinds[$]);
    /*verilator no_inline_task*/
    int kind;
    kinds.delete();
    kind = $urandom_range(LLR_KINDS);
    for (int g = 0; g < groups; g++) begin
      kinds.push_back((kind == LLR_KINDS) ? $urandom_range(LLR_KINDS - 1) : kind);
    end
  endfunction

  function automatic codeblock make_kind_block(int id, bit ndi, const ref int kinds[$]);
    /*verilator no_inline_task*/
    codeblock block;
    block = new(id, ndi, kinds.size());
    foreach (kinds[g]) begin
      for (int i = 0; i < GROUP_LLRS; i++) begin
        block.llr.push_back(kind_llr(kinds[g]));
      end
    end
    return block;
  endfunction

  function automatic int first_copy_pages(codeblock block);
    int acc;
    int cnt;
    acc = 0;
    cnt = 0;
    return pages_of(stream_bits(block.llr, acc, cnt));
  endfunction

  function automatic bit all_zero(const ref int values[$]);
    foreach (values[i]) begin
      if (values[i] != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Lane 0 is filled with two-page codeblocks of uniform LLRs as ids 100
  // on, and ids 0 to 11 of 1 + (7j mod 70) groups take the last own pages
  // and the pool. The ids that fit leave at most 3 pages, and every id after
  // them needs more than that, so it overflows. The kinds are drawn again
  // until that holds.
  localparam int EXHAUST_IDS = 12;
  localparam int EXHAUST_FILL_ID = 100;
  localparam int EXHAUST_FILL_GROUPS = 32;
  localparam int EXHAUST_LEFT = 3;

  codeblock exhaust_fill [$];
  codeblock exhaust_store [EXHAUST_IDS];
  int exhaust_kinds [EXHAUST_IDS][$];
  int exhaust_stored;

  function automatic void plan_exhaustion(int fill_pages);
    /*verilator no_inline_task*/
    int free_pages;
    int attempt;
    bit planned;
    exhaust_fill.delete();
    for (int i = 0; i < fill_pages / 2; i++) begin
      exhaust_fill.push_back(make_block(EXHAUST_FILL_ID + i, 1, EXHAUST_FILL_GROUPS, 1));
      if (first_copy_pages(exhaust_fill[i]) != 2) begin
        fail($sformatf("fill codeblock %0d takes %0d pages, not 2", EXHAUST_FILL_ID + i,
                       first_copy_pages(exhaust_fill[i])));
      end
    end
    free_pages = LANE_PAGES + POOL_PAGES - 2 * exhaust_fill.size();
    planned = 0;
    for (attempt = 0; attempt < 1000 && !planned; attempt++) begin
      int used;
      int pages [EXHAUST_IDS];
      for (int j = 0; j < EXHAUST_IDS; j++) begin
        draw_kinds(series_groups(j), exhaust_kinds[j]);
        exhaust_store[j] = make_kind_block(j, 1, exhaust_kinds[j]);
        pages[j] = first_copy_pages(exhaust_store[j]);
      end
      used = 0;
      exhaust_stored = 0;
      while (exhaust_stored < EXHAUST_IDS && used + pages[exhaust_stored] <= free_pages) begin
        used += pages[exhaust_stored];
        exhaust_stored++;
      end
      planned = free_pages - used <= EXHAUST_LEFT;
      for (int j = exhaust_stored; j < EXHAUST_IDS; j++) begin
        planned &= pages[j] > free_pages - used;
      end

      // With 30 pages filled every id fits
      planned &= fill_pages > 30 || exhaust_stored == EXHAUST_IDS;
    end
    if (!planned) begin
      fail($sformatf("no draw of kinds fills the last %0d pages of lane 0", free_pages));
    end
    note($sformatf("%0d pages filled: ids 0 to %0d fit, draw %0d of the kinds", fill_pages,
                   exhaust_stored - 1, attempt));
  endfunction

  // Channel 0 alone, with the own list of lane 0 and the pool run out:
  // retransmissions of ids 0 to 11 back to back with new LLRs of their
  // kinds, so that most copies grow, or new data of uniform LLRs over them,
  // so that each old copy is walked back while the new one is written.
  // Copies that cannot get a page may overflow. Where the model cannot tell
  // whether one did, it learns that from status_overflow, and otherwise
  // from a retransmission of zeros that reads every copy back after the
  // fill is released. A copy of zeros reads back the same either way, so
  // each of those is read alone and learnt from the error count.
  task automatic exhausted_round(int fill_pages, bit new_data);
    /*verilator no_inline_task*/
    string where;
    int zero_reads [$];
    where = $sformatf("%0d pages, growing combines", fill_pages);
    if (new_data) begin
      where = $sformatf("%0d pages, new data", fill_pages);
    end

    // Fill, then ids 0 to 11
    foreach (exhaust_fill[i]) begin
      send_block(0, exhaust_fill[i]);
    end
    wait_quiet(100);
    check_status($sformatf("%s: lane 0 filled", where));
    for (int j = 0; j < exhaust_stored; j++) begin
      send_block(0, exhaust_store[j]);
    end
    if (exhaust_stored < EXHAUST_IDS) begin
      wait_quiet(100);
      check_status($sformatf("%s: ids 0 to %0d stored", where, exhaust_stored - 1));
      for (int j = exhaust_stored; j < EXHAUST_IDS; j++) begin
        send_block(0, exhaust_store[j]);
      end
    end
    wait_quiet(100);
    check_status($sformatf("%s: ids 0 to 11 sent", where));
    if (POOL_PAGES - model.predicted_pool_used() > EXHAUST_LEFT) begin
      fail($sformatf("%s: %0d pool pages left, at most %0d planned", where,
                     POOL_PAGES - model.predicted_pool_used(), EXHAUST_LEFT));
    end
    send_config(0, CFG_CLEAR, 0);
    wait_quiet(20);
    check_status($sformatf("%s: cleared", where));

    // Back to back
    for (int j = 0; j < EXHAUST_IDS; j++) begin
      if (new_data) begin
        void'(send(0, j, 1, series_groups(j), 1));
      end else begin
        send_block(0, make_kind_block(j, 0, exhaust_kinds[j]));
      end
    end
    wait_quiet(100);
    check_status($sformatf("%s: back to back", where));

    // Read-back with room to spare
    foreach (exhaust_fill[i]) begin
      send_release(0, exhaust_fill[i].id);
    end
    wait_quiet(100);
    check_status($sformatf("%s: fill released", where));
    for (int j = 0; j < EXHAUST_IDS; j++) begin
      if (model.desc[j].valid && model.desc[j].open && all_zero(model.desc[j].values)) begin
        zero_reads.push_back(j);
      end else if (model.desc[j].valid) begin
        void'(send(0, j, 0, series_groups(j), 3));
      end
    end
    wait_quiet(100);
    check_status($sformatf("%s: copies read back", where));
    foreach (zero_reads[i]) begin
      void'(send(0, zero_reads[i], 0, series_groups(zero_reads[i]), 3));
      wait_quiet(50);
      check_status($sformatf("%s: zero copy of id %0d read back", where, zero_reads[i]));
    end
    for (int j = 0; j < EXHAUST_IDS; j++) begin
      send_release(0, j);
    end
    wait_quiet(100);
    check_status($sformatf("%s: released", where));
    if (status_pool_free != POOL_PAGES) begin
      fail($sformatf("%s: status_pool_free %0d after releasing everything", where, status_pool_free));
    end
  endtask

  task automatic exhausted_lane_latency();
    /*verilator no_inline_task*/
    model.learn_outcomes = 1;
    for (int fill_pages = 30; fill_pages <= 38; fill_pages += 4) begin
      plan_exhaustion(fill_pages);
      exhausted_round(fill_pages, 0);
      exhausted_round(fill_pages, 1);
    end
    model.learn_outcomes = 0;
    note($sformatf("exhausted lane: %0d outcomes left open, %0d learnt stored, %0d learnt overflowed",
                   model.open_events, model.learned_stored, model.learned_overflowed));
  endtask

  task automatic run_core_reset();
    out_stall_percent = 30;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 3; k++) begin
        void'(send(c, 32 * c + k, 1, 16, 0));
      end
    end
    wait_quiet(50);
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c, 0, 16, 1));
      void'(send(c, 32 * c + 3, 1, 24, 0));
      void'(send(c, 32 * c + 1, 0, 16, 1));
    end
    wait_cycles(90);
    core_reset(20, spread_ps(1, clk_period_ps, 4));

    // Held at the port through reset and init, taken in the first cycle in_ready allows
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c + 1, 0, 16, 0));
      void'(send(c, 32 * c + 5, 1, 8, 0));
    end
    wait_ready();
    wait_quiet();
    check_status("after a core reset in traffic");

    // Second cut with the output FIFOs full
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c + 5, 0, 8, 0));
      void'(send(c, 32 * c + 6, 1, 32, 0));
    end
    out_hold_low = 1;
    wait_cycles(60);
    core_reset(20, spread_ps(2, clk_period_ps, 4));
    out_hold_low = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c + 6, 0, 32, 0));
    end
    wait_ready();
    wait_quiet();
    check_status("after a core reset with full FIFOs");

    // Third cut while every unpacker is reading an old copy
    out_stall_percent = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c + 7, 1, 24, 0));
    end
    wait_quiet(50);
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c + 7, 0, 24, 1));
    end
    wait_cycles(40);
    core_reset(4, spread_ps(3, clk_period_ps, 4));
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c + 7, 1, 12, 2));
      void'(send(c, 32 * c + 7, 0, 12, 1));
    end
    wait_ready();
    wait_quiet();
    check_status("after a core reset in a combine");
    note($sformatf("%0d codeblocks cut at out_, %0d zero beats padded", cut_blocks, padded_beats));
    if (cut_blocks == 0) begin
      fail("no codeblock was cut short at out_, so padding went unchecked");
    end
    reset_with_beats_waiting();
    core_reset_with_ldpc_stopped();
  endtask

  // The core reset is asserted at five points of the clk period while every
  // channel has a data beat waiting at its port, and no beat may be taken
  // from the first edge on
  task automatic reset_with_beats_waiting();
    for (int step = 0; step < 5; step++) begin
      bit streaming;
      for (int c = 0; c < CHANNELS; c++) begin
        void'(send(c, 32 * c + 8, 1, 8, 0));
      end
      do begin
        @(posedge clk);
        streaming = (in_valid & in_ready) == '1;
        for (int c = 0; c < CHANNELS; c++) begin
          streaming &= model.port_remaining[c] > 0 && model.port_remaining[c] < 8 * GROUP_BEATS;
        end
      end while (!streaming);
      core_reset(3, spread_ps(step, clk_period_ps, 5));
      if (valid_at_reset_edge != '1) begin
        fail($sformatf("in_valid %b at the first edge of the core reset, beats due on every channel",
                       valid_at_reset_edge));
      end
      wait_ready();
      wait_quiet(20);
    end
    check_status("core resets with beats waiting");
  endtask

  // A core reset while ldpc_clk is stopped. Each FIFO has passed 16 beats
  // since both its sides were reset, so its commit pointer wraps to the
  // reset value. The codeblocks sent after the reset must come out once
  // ldpc_clk runs again.
  task automatic core_reset_with_ldpc_stopped();
    core_reset(3, spread_ps(0, clk_period_ps, 4));
    wait_ready();
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c + 12, 1, 4, 0));
    end
    wait_quiet(20);
    ldpc_stopped = 1;
    core_reset(3, spread_ps(2, clk_period_ps, 4));
    wait_ready();
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c + 13, 1, 1, 0));
    end
    wait_cycles(300);
    ldpc_stopped = 0;
    wait_quiet();
    check_status("core reset with ldpc_clk stopped");
  endtask

  task automatic run_ldpc_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c, 1, 16, 0));
      void'(send(c, 32 * c + 1, 1, 24, 1));
      void'(send(c, 32 * c + 2, 1, 16, 0));
    end
    wait_cycles(120);
    ldpc_reset(6, spread_ps(1, ldpc_period_ps(), 4));
    wait_quiet();
    check_status("decoder-side reset, FIFOs nearly empty");

    // With the FIFOs full: out_ready low, then high from the first cycle after the reset
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c + 1, 0, 24, 1));
      void'(send(c, 32 * c + 3, 1, 16, 0));
      void'(send(c, 32 * c + 4, 1, 16, 0));
    end
    out_hold_low = 1;
    wait_cycles(80);
    ldpc_reset(6, spread_ps(2, ldpc_period_ps(), 4));
    out_hold_low = 0;
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c + 3, 0, 16, 0));
      void'(send(c, 32 * c + 1, 0, 24, 2));
    end
    wait_quiet();
    check_status("decoder-side reset, FIFOs full");
    reset_at_offered_beat();
  endtask

  // The decoder-side reset is asserted right after a beat is first offered
  // on channel 0, at six points of the ldpc_clk period. That beat must not
  // be taken. When it is the first beat of a codeblock, the codeblock comes
  // out whole afterwards, and otherwise the rest of it is dropped.
  task automatic reset_at_offered_beat();
    for (int step = 0; step < 6; step++) begin
      int id;
      int wanted;
      id = 8 + step;
      wanted = (step % 2 == 0) ? 0 : 13;
      void'(send(0, id, 1, 8, 0));
      forever begin
        @(posedge ldpc_clk);
        #(1ps);
        if (out_valid[0] && model.expected[0].size() > 0 && model.expected[0][0].id == id
            && model.expected[0][0].seen == wanted) begin
          break;
        end
      end
      #((spread_ps(step, ldpc_period_ps(), 6) - 1) * 1ps);
      assert_ldpc_reset(3);
      wait_quiet(20);
    end
    check_status("decoder-side resets at an offered beat");
  endtask

  task automatic run_overflow();
    /*verilator no_inline_task*/

    // Four lanes at 24 pages each
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c, 1, groups_for_pages(24), 2));
    end
    wait_quiet();
    check_status("lanes at 24 pages");

    // Tails in the pool on every lane; the retransmission on channel 0 follows
    // its own first transmission while the other lanes still write pool pages
    void'(send(0, 1, 1, groups_for_pages(10), 2));
    void'(send(0, 1, 0, groups_for_pages(10), 2));
    void'(send(1, 33, 1, groups_for_pages(6), 2, 60));
    void'(send(1, 34, 1, 300, 3));
    void'(send(2, 65, 1, groups_for_pages(10), 2, 60));
    void'(send(3, 97, 1, groups_for_pages(10), 2, 60));
    wait_quiet();
    check_status("lanes full, pool in use");

    // Nothing left for these: outputs still right, copies not kept
    void'(send(0, 2, 1, groups_for_pages(12), 2));
    void'(send(1, 34, 0, 300, 2));
    wait_quiet();
    check_status("overflow");
    if (model.overflow_events != 2) begin
      fail($sformatf("model saw %0d overflows, 2 planned", model.overflow_events));
    end
    void'(send(0, 2, 0, groups_for_pages(12), 1));
    void'(send(1, 34, 0, 300, 1));
    wait_quiet();
    check_status("retransmissions after overflow");

    // Everything back
    send_config(0, CFG_CLEAR, 0);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 3; k++) begin
        send_release(c, 32 * c + k);
      end
    end
    send_release(1, 34);
    wait_quiet();
    check_status("all released");

    // The largest codeblock on lane 0 while the other lanes are near full
    for (int c = 1; c < CHANNELS; c++) begin
      void'(send(c, 32 * c + 5, 1, groups_for_pages(28), 2));
    end
    void'(send(0, 5, 1, groups_for_pages(46), 2));
    wait_quiet();
    check_status("46 pages on lane 0");
    for (int c = 0; c < CHANNELS; c++) begin
      send_release(c, 32 * c + 5);
    end
    wait_quiet();
    check_status("released again");
    overflow_behind_walks();
    empty_pool_grant();
    overflow_at_head_page();
    stored_behind_overflow("1-group copy behind an overflow", 1, 2, 10);
    stored_behind_overflow("4-group copy behind an overflow", 4, 4, 20);
    stored_after_idle_overflow("copy after an overflowed lane went idle");
    release_all();
    wait_quiet();
    check_status("pool cases released");
    if (status_pool_free != POOL_PAGES) begin
      fail($sformatf("status_pool_free %0d after releasing everything", status_pool_free));
    end
  endtask

  // An overflowed copy written back while the walk table is full. On the
  // next lane a long chain is walked first, and seven short releases fill
  // the table behind it just before the write-back of the overflowed copy
  // comes. That walk must wait for room, or the pages of the new copy are
  // never freed. Each lane in turn overflows.
  task automatic overflow_behind_walks();
    /*verilator no_inline_task*/
    for (int lane = 0; lane < LANES; lane++) begin
      int short_ids [7];
      int long_id;
      long_id = 32 * ((lane + 1) % LANES) + 22;
      short_ids[0] = long_id + 1;
      for (int k = 0; k < 3; k++) begin
        short_ids[1 + k] = 32 * ((lane + 2) % LANES) + 24 + k;
        short_ids[4 + k] = 32 * ((lane + 3) % LANES) + 24 + k;
      end
      void'(send(lane, 32 * lane + 20, 1, groups_for_pages(28), 2));
      void'(send(long_id / 32, long_id, 1, groups_for_pages(28), 2));
      foreach (short_ids[i]) begin
        void'(send(short_ids[i] / 32, short_ids[i], 1, 1, 0));
      end
      wait_quiet();
      check_status($sformatf("lane %0d full, walks ready", lane));

      void'(send(lane, 32 * lane + 21, 1, groups_for_pages(24), 2));
      while (stimulus[lane].size() > 40) begin
        @(posedge clk);
      end
      send_release(long_id / 32, long_id);
      foreach (short_ids[i]) begin
        send_release(short_ids[i] / 32, short_ids[i], 4);
      end
      wait_quiet();
      check_status($sformatf("lane %0d overflow behind walks", lane));
      send_release(lane, 32 * lane + 20);
      wait_quiet();
      check_status($sformatf("lane %0d overflow behind walks, released", lane));
      if (status_pool_free != POOL_PAGES) begin
        fail($sformatf("status_pool_free %0d after releasing everything", status_pool_free));
      end
    end
  endtask

  // Raw groups whose copy just reaches page `pages`, by one group at most
  function automatic int groups_into_page(int pages);
    return (pages - 1) * PAGE_BITS / MAX_GROUP_BITS + 1;
  endfunction

  // The model must predict each planned overflow, or the case missed its aim
  task automatic expect_overflows(string where, int start_count, int planned);
    /*verilator no_inline_task*/
    check_status(where);
    if (model.overflow_events - start_count != planned) begin
      fail($sformatf("%s: model saw %0d overflows, %0d planned", where,
                     model.overflow_events - start_count, planned));
    end
  endtask

  // Lanes 0 and 1 have used their own pages and hold no spare, and one pool
  // page is left. Both get a two-page codeblock in the same cycle and ask
  // for the pool page as a head page, so one of the grants comes back empty.
  // Each copy then overflows, and a retransmission of it is rejected.
  task automatic empty_pool_grant();
    /*verilator no_inline_task*/
    int start_count;
    release_all();
    send_config(0, CFG_CLEAR, 0);
    wait_quiet();
    check_status("storage empty before the empty pool grant");

    // 32 own and 7 pool pages on lane 0, 32 and 8 on lane 1. Each copy ends
    // early in its last page, so neither lane asks for a pool spare there.
    void'(send(0, 50, 1, groups_into_page(LANE_PAGES + 7), 2));
    void'(send(1, 51, 1, groups_into_page(LANE_PAGES + 8), 2));
    wait_quiet();
    check_status("lanes 0 and 1 full, one pool page left");
    if (status_pool_free != 1) begin
      fail($sformatf("status_pool_free %0d with lanes 0 and 1 full, 1 planned", status_pool_free));
    end

    // Two heads, one pool page
    start_count = model.overflow_events;
    void'(send(0, 52, 1, groups_for_pages(2), 2));
    void'(send(1, 53, 1, groups_for_pages(2), 2));
    wait_quiet();
    expect_overflows("two heads for one pool page", start_count, 2);
    if (status_pool_free != 1) begin
      fail($sformatf("status_pool_free %0d after the two overflows, 1 due", status_pool_free));
    end

    // Copies not kept
    send_release(0, 50);
    send_release(1, 51);
    wait_quiet();
    check_status("lanes 0 and 1 released");
    void'(send(0, 52, 0, groups_for_pages(2), 1));
    void'(send(1, 53, 0, groups_for_pages(2), 1));
    wait_quiet();
    check_status("retransmissions after the empty pool grant");
    release_all();
    wait_quiet();
    check_status("empty pool grant released");
    if (status_pool_free != POOL_PAGES) begin
      fail($sformatf("status_pool_free %0d after releasing everything", status_pool_free));
    end
  endtask

  // Lane 0 takes its last own page for the final word of a codeblock while
  // lane 1 holds the whole pool, and the next codeblock needs its head page
  // in the cycle after. That codeblock must overflow without a word stored.
  // Lane 1 fills the pool from its own pages freed again, so that the model
  // keeps no pool spare for it. Every page must then be back, which a copy
  // of all 48 pages on lane 0 shows.
  task automatic overflow_at_head_page();
    /*verilator no_inline_task*/
    codeblock last_word;
    int start_count;
    int bits;
    int acc;
    int cnt;
    release_all();
    send_config(0, CFG_CLEAR, 0);
    wait_quiet();
    check_status("storage empty before the head page overflow");

    // 28 own pages of lane 0 in use, the pool held by lane 1
    void'(send(0, 54, 1, groups_for_pages(LANE_PAGES - 4), 2));
    void'(send(1, 55, 1, groups_for_pages(LANE_PAGES), 2));
    void'(send(1, 56, 1, groups_for_pages(POOL_PAGES), 2));
    wait_quiet();
    send_release(1, 55);
    wait_quiet();
    check_status("lane 0 at 28 pages, pool held by lane 1");
    if (status_pool_free != 0) begin
      fail($sformatf("status_pool_free %0d with the pool held by lane 1, 0 planned", status_pool_free));
    end

    // Last word alone on the last own page, then the next head. A header
    // behind it on channel 0 reaches the lane three cycles after the last
    // beat, too late for the cycle after the take, so the next codeblock
    // comes on channel 1 steered to lane 0. Its header waits at the crossbar
    // and follows the last beat at once.
    last_word = make_block(57, 1, groups_into_page(4), 2);
    acc = 0;
    cnt = 0;
    bits = stream_bits(last_word.llr, acc, cnt);
    if (pages_of(bits) != 4 || bits % PAGE_BITS >= WORD_BITS) begin
      fail($sformatf("codeblock 57 ends %0d bits into page %0d, not in the first word of page 4",
                     bits % PAGE_BITS, pages_of(bits)));
    end
    start_count = model.overflow_events;
    send_config(1, CFG_STEER, 0);
    wait_quiet(20);
    send_block(0, last_word);
    void'(send(1, 58, 1, groups_for_pages(5), 2, 20));
    wait_quiet();
    send_config(1, CFG_STEER, 1);
    expect_overflows("head page due as the last own page went", start_count, 1);

    // Copy not kept, and every page back
    send_release(0, 54);
    wait_quiet();
    check_status("28 pages of lane 0 released");
    void'(send(0, 58, 0, groups_for_pages(5), 1));
    wait_quiet();
    check_status("retransmission after the head page overflow");
    release_all();
    wait_quiet();
    send_config(0, CFG_CLEAR, 0);
    wait_quiet();
    check_status("head page overflow released");
    void'(send(0, 59, 1, groups_for_pages(LANE_PAGES + POOL_PAGES), 2));
    wait_quiet();
    check_status("48 pages on lane 0");
    if (status_overflow) begin
      fail("48 pages on lane 0 did not fit");
    end
    send_release(0, 59);
    wait_quiet();
    check_status("48 pages released");
    if (status_pool_free != POOL_PAGES) begin
      fail($sformatf("status_pool_free %0d after releasing everything", status_pool_free));
    end
  endtask

  // Lane 0 and the pool filled by one-group codeblocks (ids 0 to 47), each
  // drained at out_ before the next, so that ids 32 to 47 hold the pool pages
  task automatic fill_lane_and_pool(string where);
    /*verilator no_inline_task*/
    release_all();
    send_config(0, CFG_CLEAR, 0);
    wait_quiet();
    check_status($sformatf("%s: storage empty", where));
    for (int id = 0; id < LANE_PAGES + POOL_PAGES; id++) begin
      void'(send(0, id, 1, 1, 1));
      wait_quiet(0);
    end
    wait_quiet();
    check_status($sformatf("%s: lane 0 and pool full", where));
    if (status_pool_free != 0 || status_overflow) begin
      fail($sformatf("%s: status_pool_free %0d and status_overflow %0d with 48 pages in use, 0 and 0 planned",
                     where, status_pool_free, status_overflow));
    end
  endtask

  // A copy demanded stored must combine with its retransmission, and the
  // retransmission must count no error
  task automatic combine_stored_copy(string where, codeblock stored);
    /*verilator no_inline_task*/
    codeblock again;
    int errors_before;
    if (!model.desc[stored.id].valid || model.desc[stored.id].open) begin
      fail($sformatf("%s: model does not hold id %0d as stored", where, stored.id));
    end
    errors_before = int'(status_error_count);
    again = make_block(stored.id, 0, stored.groups, 1);
    again.must_store = 1;
    again.case_name = where;
    send_block(0, again);
    wait_quiet();
    if (int'(status_error_count) != errors_before) begin
      fail($sformatf("%s: retransmission of id %0d counted as an error (status_error_count %0d after %0d), so its stored copy was lost",
                     where, stored.id, status_error_count, errors_before));
    end
    check_status($sformatf("%s: id %0d combined", where, stored.id));
  endtask

  // Ids 100 and 101 back to back on channel 0 with lane 0 and the pool
  // full. From `release_cycle` after the port takes the header of id 100,
  // channel 1 releases pool ids from 47 down, with a steering beat between
  // two releases. Id 100 overflows, since nothing was free at its header.
  // The released pages are back long before the header of id 101, so that
  // copy must be stored, in a pool page.
  task automatic stored_behind_overflow(string where, int groups, int releases, int release_cycle);
    /*verilator no_inline_task*/
    expectation earlier;
    codeblock behind;
    longint header_edge;
    longint taken [$];
    string cycles;
    int start_count;
    fill_lane_and_pool(where);

    start_count = model.overflow_events;
    earlier = model.current_expect[0];
    void'(send(0, 100, 1, 16, 1));
    behind = make_block(101, 1, groups, 1);
    behind.must_store = 1;
    behind.case_name = where;
    send_block(0, behind);

    // Releases timed from the header of id 100. A beat queued between edges
    // h and h + 1 with gap g is taken at edge h + g + 2.
    do begin
      @(negedge clk);
    end while (model.current_expect[0] == earlier);
    header_edge = clk_edge_at(model.current_expect[0].header_time);
    for (int k = 0; k < releases; k++) begin
      if (k > 0) begin
        send_config(1, CFG_STEER, 1);
      end
      send_release(1, LANE_PAGES + POOL_PAGES - 1 - k,
                   k > 0 ? 0 : release_cycle - 2 - int'(clk_edge_at($realtime) - header_edge));
    end
    while (taken.size() < 2 * releases - 1 && clk_edge_at($realtime) - header_edge < 200) begin
      @(negedge clk);
      if (in_valid[1] && in_ready[1]) begin
        taken.push_back(clk_edge_at($realtime) + 1 - header_edge);
      end
    end
    cycles = "";
    foreach (taken[i]) begin
      cycles = {cycles, $sformatf(" %0d", taken[i])};
    end
    if (taken.size() != 2 * releases - 1 || taken[0] != release_cycle) begin
      fail($sformatf("%s: channel 1 took %0d of %0d beats, at cycles%s after the header of id 100, the first planned at %0d",
                     where, taken.size(), 2 * releases - 1, cycles, release_cycle));
    end
    note($sformatf("%s: channel 1 beats taken at cycles%s after the header of id 100", where, cycles));
    while (model.current_expect[0].id != 101) begin
      @(negedge clk);
    end
    note($sformatf("%s: header of id 101 taken at cycle %0d after the header of id 100", where,
                   clk_edge_at(model.current_expect[0].header_time) - header_edge));
    wait_quiet();
    expect_overflows($sformatf("%s: ids 100 and 101 sent", where), start_count, 1);
    combine_stored_copy(where, behind);
  endtask

  // Lane 0 overflows with its own list and the pool empty, then stays idle
  // while the walks of two released ids put their pool pages back. Lanes 1
  // to 3 then combine copies of the same raw groups, and the next codeblock
  // of lane 0 follows 92 cycles behind their headers. That gap puts its head
  // page request among the link reads and frees of their page crossings, and
  // the grant waits behind about six of them in the allocator. The pool
  // pages have been free for tens of cycles by then, so the copy must be
  // stored.
  task automatic stored_after_idle_overflow(string where);
    /*verilator no_inline_task*/
    codeblock load;
    codeblock later;
    int start_count;
    fill_lane_and_pool(where);
    load = make_block(0, 1, 24, 2);
    for (int c = 1; c < CHANNELS; c++) begin
      codeblock copy;
      copy = new(32 * c + 20, 1, load.groups);
      copy.llr = load.llr;
      send_block(c, copy);
    end
    wait_quiet();
    check_status($sformatf("%s: copies on lanes 1 to 3", where));

    start_count = model.overflow_events;
    void'(send(0, 100, 1, 16, 1));
    wait_quiet();
    expect_overflows($sformatf("%s: id 100 overflowed", where), start_count, 1);
    send_release(1, LANE_PAGES + POOL_PAGES - 1);
    send_release(1, LANE_PAGES + POOL_PAGES - 2);
    wait_quiet();
    check_status($sformatf("%s: two pool pages back", where));

    // Head page request among three page crossings
    for (int c = 1; c < CHANNELS; c++) begin
      codeblock copy;
      copy = new(32 * c + 20, 0, load.groups);
      copy.llr = load.llr;
      send_block(c, copy);
    end
    later = make_block(101, 1, 1, 1);
    later.must_store = 1;
    later.case_name = where;
    send_block(0, later, 92);
    wait_quiet();
    check_status($sformatf("%s: id 101 sent", where));
    combine_stored_copy(where, later);
  endtask

  task automatic run_release();
    /*verilator no_inline_task*/
    // Release right behind a retransmission of the same id, then the other way round
    void'(send(0, 7, 1, 8, 0));
    void'(send(1, 40, 1, 8, 0));
    wait_quiet(50);
    void'(send(0, 7, 0, 8, 0));
    send_release(0, 7);
    void'(send(0, 7, 0, 8, 0));
    send_release(1, 40);
    void'(send(1, 40, 0, 8, 0));
    void'(send(1, 40, 0, 8, 1));
    wait_quiet(50);
    check_status("release and retransmission back to back");

    // Release on another channel one cycle behind a retransmission's header
    void'(send(2, 41, 1, 6, 0));
    wait_quiet(50);
    void'(send(2, 41, 0, 6, 0));
    send_release(3, 41, 1);
    wait_quiet(50);
    void'(send(2, 41, 0, 6, 0));
    wait_quiet(50);
    check_status("release behind a header on another channel");

    // Headers of one id on two channels in one cycle
    void'(send(0, 20, 1, 12, 0));
    wait_quiet(50);
    void'(send(0, 20, 0, 12, 0));
    void'(send(1, 20, 0, 12, 0));
    wait_quiet(50);
    void'(send(2, 20, 0, 12, 0));
    wait_quiet(50);
    check_status("same id on two channels");

    // A long copy replaced by a first transmission, released one cycle behind it
    void'(send(0, 9, 1, groups_for_pages(36), 2));
    wait_quiet();
    check_status("long copy stored");
    void'(send(0, 9, 1, groups_for_pages(36), 2));
    send_release(1, 9, 1);
    wait_quiet();
    check_status("replaced and released");
    void'(send(0, 9, 0, groups_for_pages(36), 1));
    wait_quiet();
    check_status("retransmission after the release");
    release_all();
    wait_quiet();
    check_status("all released");
    capacity_probe();
    order_of_one_id();
  endtask

  // Headers and releases of one id are served in the order that the ports
  // took them, on any channels, while earlier ones wait at the busy bit. The
  // retransmissions that show the order come after every earlier operation
  // is done, whatever order the block chose.
  task automatic order_of_one_id();
    /*verilator no_inline_task*/
    release_all();
    wait_quiet();

    // Release of an idle id behind a release of a busy one, before new data of its own id
    void'(send(3, 20, 1, 40, 0));
    send_release(0, 20, 20);
    send_release(0, 21);
    send_config(0, CFG_STEER, 0);
    void'(send(1, 21, 1, 2, 0, 51));
    wait_quiet();
    void'(send(2, 21, 0, 2, 1));
    wait_quiet();
    check_status("release behind a release of a busy id");

    // Release of an idle id behind a header that waits for a busy one
    void'(send(3, 60, 1, 40, 0));
    send_release(0, 61, 20);
    void'(send(0, 60, 0, 40, 1));
    void'(send(1, 61, 1, 2, 0, 51));
    wait_quiet();
    void'(send(2, 61, 0, 2, 1));
    wait_quiet();
    check_status("release behind a waiting header");

    // A retransmission and then new data of one id, both waiting for it
    void'(send(0, 40, 1, 2, 0));
    void'(send(3, 40, 0, 2, 1, 4));
    void'(send(1, 40, 1, 3, 0, 5));
    wait_quiet();
    void'(send(2, 40, 0, 3, 1));
    wait_quiet();
    check_status("retransmission and new data waiting for one id");

    // A retransmission and then a release of one id, both waiting for it
    void'(send(1, 42, 1, 2, 0));
    void'(send(3, 42, 0, 2, 1, 4));
    send_release(0, 42, 6);
    wait_quiet();
    void'(send(2, 42, 0, 2, 1));
    wait_quiet();
    check_status("retransmission and release waiting for one id");
    release_all();
    wait_quiet();
    check_status("order cases released");
    release_in_second_entry();
  endtask

  // Release of an idle id in the second entry of an input buffer, behind a
  // release that waits for the release register, before new data of its own
  // id on another channel. Each channel in turn holds the releases, and the
  // new data comes from the channel before it.
  task automatic release_in_second_entry();
    /*verilator no_inline_task*/
    for (int holder = 0; holder < CHANNELS; holder++) begin
      int busy_id;
      int later;
      busy_id = 48 + 4 * holder;
      later = (holder + CHANNELS - 1) % CHANNELS;
      void'(send((holder + 2) % CHANNELS, busy_id, 1, 20, 0));
      send_release(holder, busy_id, 10);
      send_release(holder, busy_id + 1);
      send_release(holder, busy_id + 2);
      void'(send(later, busy_id + 2, 1, 2, 0, 25));
      wait_quiet();
      void'(send((holder + 1) % CHANNELS, busy_id + 2, 0, 2, 1));
      wait_quiet();
      check_status($sformatf("release in the second buffer entry of channel %0d", holder));
    end
    release_all();
    wait_quiet();
    check_status("second entry cases released");
  endtask

  function automatic void release_all();
    /*verilator no_inline_task*/
    foreach (model.desc[id]) begin
      if (model.desc[id].valid) begin
        send_release(id % CHANNELS, id);
      end
    end
  endfunction

  // Storage fills as far as before: 47 of 48 pages on lane 0 beside three
  // lanes of 29, so a leaked page overflows and a page on two lists corrupts
  task automatic capacity_probe();
    /*verilator no_inline_task*/
    send_config(0, CFG_CLEAR, 0);
    for (int c = 1; c < CHANNELS; c++) begin
      void'(send(c, 32 * c + 30, 1, groups_for_pages(29), 2));
    end
    void'(send(0, 30, 1, groups_for_pages(37), 2));
    void'(send(0, 31, 1, groups_for_pages(10), 2));
    wait_quiet();
    check_status("capacity probe stored");
    send_release(0, 31);
    wait_quiet();
    check_status("capacity probe, one copy released");
    void'(send(0, 30, 0, groups_for_pages(37), 3));
    wait_quiet();
    check_status("capacity probe combined");
    for (int c = 0; c < CHANNELS; c++) begin
      send_release(c, 32 * c + 30);
    end
    wait_quiet();
    check_status("capacity probe released");
    if (status_pool_free != POOL_PAGES) begin
      fail($sformatf("status_pool_free %0d after releasing everything", status_pool_free));
    end
  endtask

  task automatic measured_window(int from_block, int to_block, output real llr_per_cycle);
    /*verilator no_inline_task*/
    realtime window_start;
    realtime window_end;
    int beats_in_window;
    window_start = 0;
    window_end = 1.0e12;
    for (int c = 0; c < CHANNELS; c++) begin
      if (first_beat_time[c][from_block] > window_start) begin
        window_start = first_beat_time[c][from_block];
      end
      if (first_beat_time[c][to_block] < window_end) begin
        window_end = first_beat_time[c][to_block];
      end
    end
    beats_in_window = 0;
    foreach (beat_times[i]) begin
      if (beat_times[i] >= window_start && beat_times[i] < window_end) begin
        beats_in_window++;
      end
    end
    llr_per_cycle = beats_in_window * BEAT_LLRS / ((window_end - window_start) / clk_period_ns);
  endtask

  task automatic run_steering();
    /*verilator no_inline_task*/
    localparam int GROUPS = 2048 / GROUP_LLRS;
    real llr_per_cycle;
    int start_block;

    // Four copies on each lane
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 4; k++) begin
        void'(send(c, 32 * c + k, 1, GROUPS, 0));
      end
    end
    wait_quiet();
    check_status("copies stored");

    // Every channel retransmits its neighbour's codeblocks between its own
    start_block = blocks_out[0];
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 4; k++) begin
        void'(send(c, 32 * ((c + 1) % CHANNELS) + k, 0, GROUPS, 0));
        void'(send(c, 32 * c + 8 + k, 1, GROUPS, 0));
      end
    end
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      if (blocks_out[c] != start_block + 8) begin
        fail($sformatf("channel %0d: %0d codeblocks out, %0d due", c, blocks_out[c], start_block + 8));
      end
    end
    measured_window(start_block + 1, start_block + 7, llr_per_cycle);
    $display("FIGURE cross_llr_per_cycle %.2f", llr_per_cycle);
    check_status("cross-channel retransmissions");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 4; k++) begin
        if (!(c == 0 && k == 0)) begin
          send_release(c, 32 * c + k);
        end
        send_release(c, 32 * c + 8 + k);
      end
    end
    wait_quiet();
    check_status("released");

    // Lane 0 streams into pool pages while channel 1 waits for it with a retransmission
    void'(send(0, 1, 1, groups_for_pages(28), 2));
    wait_quiet();
    void'(send(0, 2, 1, groups_for_pages(6), 2));
    void'(send(1, 0, 0, GROUPS, 1, 40));
    wait_quiet();
    check_status("retransmission behind a pool-paged codeblock");

    // The independence case runs here as well, because the bench may have
    // no more than twelve runs
    run_independence();
  endtask

  // Output 0 is held until lane 0 and everything in front of it is full
  // and channel 0 takes no more beats. Channels 1 to 3 then send first
  // transmissions, which their reset steering puts on lanes 1 to 3, and
  // these must come out while output 0 is still held. Channel 0 sends
  // one-group codeblocks behind a first one of 1 to 5 groups, so that over
  // the five rounds its stall falls on every beat of a five-beat codeblock,
  // its header included.
  //
  // A first beat may be written 16 cycles after its header plus 4 cycles of
  // queueing at the descriptor port. That port serves one
  // access a cycle, write-backs ahead of header reads, so a header can wait
  // for the reads of the three other input stages and for the one write-back
  // that lane 0 can hold. No clears come, since every id is released first.
  // The crossbar adds nothing, because lanes 1 to 3 serve only their own
  // channels. Data beats keep their bound of 9.
  localparam int INDEPENDENCE_ALLOWANCE = 4;
  localparam int INDEPENDENCE_WINDOW = 120;
  localparam int HELD_STREAM_BLOCKS = 9;

  task automatic run_independence();
    /*verilator no_inline_task*/
    release_all();
    wait_quiet();
    check_status("storage empty");
    set_ldpc_period(LATENCY_LDPC_PS);
    for (int round = 0; round < 5; round++) begin
      int left;
      int still;
      int waited;
      int held_beats;
      realtime start;

      // Output 0 held, lane 0 filled
      out_allowance[0] = 0;
      held_beats = beats_out[0];
      void'(send(0, 0, 1, round + 1, 1));
      for (int k = 1; k <= HELD_STREAM_BLOCKS; k++) begin
        void'(send(0, k, 1, 1, 1));
      end
      left = -1;
      still = 0;
      waited = 0;
      while (still < 40) begin
        int now_left;
        @(posedge clk);
        now_left = stimulus[0].size() + (presented[0] != null);
        still = (now_left == left) ? still + 1 : 0;
        left = now_left;
        waited++;
        if (waited > 1000) begin
          fail($sformatf("round %0d: channel 0 kept taking beats with output 0 held", round));
          return;
        end
      end
      if (left == 0) begin
        fail($sformatf("round %0d: channel 0 took its whole stream, so lane 0 never backed up",
                       round));
        return;
      end
      note($sformatf("round %0d: channel 0 stopped with %0d beats left to send", round, left));

      // Other lanes, with output 0 still held
      model.latency_checks = 1;
      header_allowance = INDEPENDENCE_ALLOWANCE;
      for (int c = 1; c < CHANNELS; c++) begin
        void'(send(c, 32 * c, 1, 2, 1));
        void'(send(c, 32 * c + 1, 1, 1, 1));
      end
      start = $realtime;
      for (int t = 0; t < INDEPENDENCE_WINDOW; t++) begin
        bit busy;
        @(posedge clk);
        busy = 0;
        for (int c = 1; c < CHANNELS; c++) begin
          busy |= stimulus[c].size() > 0 || presented[c] != null || model.expected[c].size() > 0;

          // A first beat that never comes is failed here, one that comes late in check_beat
          foreach (model.expected[c][i]) begin
            if (model.expected[c][i].seen == 0
                && clk_edge_at($realtime) - clk_edge_at(model.expected[c][i].header_time)
                   > HEADER_BOUND_CYCLES + header_allowance + 1) begin
              fail($sformatf("channel %0d id %0d: no beat out %0d core cycles after its header (bound %0d) with output 0 held",
                             c, model.expected[c][i].id,
                             clk_edge_at($realtime) - clk_edge_at(model.expected[c][i].header_time),
                             HEADER_BOUND_CYCLES + header_allowance));
              return;
            end
          end
        end
        if (!busy) begin
          break;
        end
      end
      for (int c = 1; c < CHANNELS; c++) begin
        if (stimulus[c].size() > 0 || presented[c] != null || model.expected[c].size() > 0) begin
          fail($sformatf("round %0d: %0d cycles after the other channels started, with output 0 held:%s",
                         round, INDEPENDENCE_WINDOW, pending_summary()));
          return;
        end
      end
      note($sformatf("round %0d: channels 1 to 3 done in %.3f ns with output 0 held", round,
                     $realtime - start));
      latency_summary($sformatf("round %0d, output 0 held", round));
      if (beats_out[0] != held_beats) begin
        fail($sformatf("round %0d: %0d beats left output 0 while it was held", round,
                       beats_out[0] - held_beats));
      end

      // Release and drain
      // Channel 0 waited on its own output, so its latency goes unchecked
      foreach (model.expected[0][i]) begin
        model.expected[0][i].check_latency = 0;
      end
      model.latency_checks = 0;
      header_allowance = 0;
      out_allowance[0] = -1;
      wait_quiet();
      check_status($sformatf("round %0d drained", round));
      release_all();
      wait_quiet();
      check_status($sformatf("round %0d released", round));
    end
    set_ldpc_period(LDPC_PERIOD_PS);
  endtask

  task automatic run_code();
    /*verilator no_inline_task*/
    codeblock sweep [CHANNELS][3];

    // Coded groups of k 0 to 5, long prefixes and escapes through the group
    // decoders of each lane
    for (int c = 0; c < CHANNELS; c++) begin
      sweep[c][0] = make_sweep_block(32 * c, 48);
      sweep[c][1] = make_sweep_block(32 * c + 1, 25 + 7 * c);
      sweep[c][2] = make_sweep_block(32 * c + 3, 60);
      foreach (sweep[c][k]) begin
        send_block(c, sweep[c][k]);
      end
    end
    wait_quiet();
    check_status("sweeps stored");

    // The same LLRs again give stored magnitudes up to 63, and zeros then
    // read that copy back through the decoders
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (sweep[c][k]) begin
        send_block(c, repeat_block(sweep[c][k], 0));
      end
    end
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (sweep[c][k]) begin
        send_block(c, repeat_block(sweep[c][2 - k], 1));
      end
    end
    wait_quiet();
    check_status("sweeps combined");

    // A coded group at k = 5 right behind raw groups of -32. Its steps put a
    // zero or a 32 behind three 32s, where the fourth codeword starts 24 bits
    // into the decoder's view. The group lands on each decoder in turn.
    for (int c = 0; c < CHANNELS; c++) begin
      for (int g = 1; g <= 3; g++) begin
        send_block(c, make_k5_block(32 * c + 10 + g, g));
      end
    end
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int g = 1; g <= 3; g++) begin
        void'(send(c, 32 * c + 10 + g, 0, g + 1, 3));
      end
    end
    wait_quiet();
    check_status("k = 5 steps read back");
    copies_ending_at_a_page_end();
    frees_behind_the_last_word();

    // Transmission count past its limit of 7
    for (int k = 0; k < 9; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        void'(send(c, 32 * c + 2, k == 0, 3, k % 2 == 0 ? 0 : 4));
      end
    end
    wait_quiet();
    check_status("nine transmissions");
    release_all();
    wait_quiet();
    check_status("released");
    if (status_pool_free != POOL_PAGES) begin
      fail($sformatf("status_pool_free %0d after releasing everything", status_pool_free));
    end
    combined_page_count();
  endtask

  // Stored length of a copy of zeros
  localparam int ZERO_PAGE_GROUPS = 86;

  function automatic int zero_copy_bits(int groups);
    int zeros [$];
    int acc;
    int cnt;
    for (int i = 0; i < groups * GROUP_LLRS; i++) begin
      zeros.push_back(0);
    end
    acc = 0;
    cnt = 0;
    return stream_bits(zeros, acc, cnt);
  endfunction

  // Every lane reads back a copy that ends in the last 64 bits of its second
  // page, behind a short group of zeros and ones. The end of the stream and
  // the last word of that group lie a word or two before a page that is not
  // in the chain.
  task automatic copies_ending_at_a_page_end();
    /*verilator no_inline_task*/
    codeblock ends [CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      ends[c] = make_exact_block(32 * c + 24, 2);
      send_block(c, ends[c]);
    end
    wait_quiet();
    check_status("copies ending at a page end stored");
    for (int c = 0; c < CHANNELS; c++) begin
      send_block(c, repeat_block(ends[c], 1));
    end
    wait_quiet();
    check_status("copies ending at a page end read back");
    for (int c = 0; c < CHANNELS; c++) begin
      send_release(c, 32 * c + 24);
    end
    wait_quiet();

    // Zeros are stored as a raw group 0 and then groups of 45 bits at k = 0,
    // and 86 groups end 34 bits short of the page. The last steps of the last
    // group then look past the page, and its decoder must finish on the
    // group's last word alone, because no later word is ever read.
    if (zero_copy_bits(ZERO_PAGE_GROUPS) != PAGE_BITS - 34) begin
      fail($sformatf("a copy of %0d zero groups is %0d bits", ZERO_PAGE_GROUPS,
                     zero_copy_bits(ZERO_PAGE_GROUPS)));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c + 26, 1, ZERO_PAGE_GROUPS, 3));
    end
    wait_quiet();
    check_status("zero copies ending in the last word stored");
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c + 26, 0, ZERO_PAGE_GROUPS, 3));
    end
    wait_quiet();
    check_status("zero copies ending in the last word read back");
    for (int c = 0; c < CHANNELS; c++) begin
      send_release(c, 32 * c + 26);
    end
    wait_quiet();
  endtask

  // Groups of large LLRs take 237 bits each. Behind the first one come a few
  // short groups of zeros and ones, whose count and number of ones are drawn
  // until the body of the third last group starts in word 59 and ends in
  // word 63, the last word of the first page. The stream then ends early in
  // the second page.
  localparam int LATE_PAGE_GROUPS = 20;

  function automatic codeblock make_late_page_block(int id);
    /*verilator no_inline_task*/
    codeblock block;
    for (int short_groups = 1; short_groups <= 4; short_groups++) begin
      for (int ones = 0; ones <= GROUP_LLRS; ones++) begin
        int mags [GROUP_LLRS];
        int acc;
        int cnt;
        int start;
        block = make_block(id, 1, LATE_PAGE_GROUPS, 2);
        for (int i = GROUP_LLRS; i < (short_groups + 1) * GROUP_LLRS; i++) begin
          block.llr[i] = (i % GROUP_LLRS < ones) ? ($urandom_range(1) ? 1 : -1) : 0;
        end
        acc = 0;
        cnt = 0;
        start = 0;
        for (int g = 0; g < LATE_PAGE_GROUPS - 3; g++) begin
          for (int i = 0; i < GROUP_LLRS; i++) begin
            mags[i] = block.llr[g * GROUP_LLRS + i] < 0 ? -block.llr[g * GROUP_LLRS + i]
                                                        : block.llr[g * GROUP_LLRS + i];
          end
          start += group_stored_bits(mags, g, acc, cnt);
        end
        start += GROUP_HEADER_BITS;
        if (start / WORD_BITS == 59 && (start + RAW_BODY_BITS - 1) / WORD_BITS == 63) begin
          return block;
        end
      end
    end
    fail($sformatf("codeblock %0d: no third last group from word 59 to word 63", id));
    return block;
  endfunction

  // The copy above is read back with the retransmission paused at the first
  // beat of the sixth last group, and a beat either side. At the pause the
  // decoder of the third last group waits with four of its words in, so the
  // first page's last word stays queued while the last group is dealt and
  // the rest of the stream comes in. Both pages are then freed after the end
  // of the codeblock.
  task automatic frees_behind_the_last_word();
    /*verilator no_inline_task*/
    for (int shift = -1; shift <= 1; shift++) begin
      codeblock stored [CHANNELS];
      for (int c = 0; c < CHANNELS; c++) begin
        stored[c] = make_late_page_block(32 * c + 25);
        send_block(c, stored[c]);
      end
      wait_quiet(20);
      for (int c = 0; c < CHANNELS; c++) begin
        codeblock again;
        int pause_beat;
        again = repeat_block(stored[c], 1);
        send_block(c, again);
        pause_beat = stimulus[c].size() - again.beats() + (LATE_PAGE_GROUPS - 6) * GROUP_BEATS;
        stimulus[c][pause_beat + shift].gap = 300;
        send_release(c, 32 * c + 25);
      end
      wait_quiet(20);
    end
    check_status("frees behind the last word");
  endtask

  // The descriptor's A and N show only in the length of the combined copy.
  // Lane 0 keeps 4 of its pages free beside a long copy, a codeblock is
  // stored there and combined with zeros, and the pages left are filled
  // exactly. A combined copy a page too long then makes the fill overflow,
  // and one a page too short leaves a pool page free. The four rounds put
  // three codeblocks each through the lane, so that the combined codeblock
  // meets every slot of the lane's short queues.
  task automatic combined_page_count();
    /*verilator no_inline_task*/
    void'(send(0, 20, 1, groups_for_pages(LANE_PAGES + POOL_PAGES - 4), 2));
    wait_quiet();
    check_status("four pages left on lane 0");
    for (int round = 0; round < 4; round++) begin
      codeblock block;
      block = make_k_edge_block(21);
      send_block(0, block);
      wait_quiet();
      check_status($sformatf("k bound round %0d stored", round));
      send_block(0, repeat_block(block, 1));
      wait_quiet();
      check_status($sformatf("k bound round %0d combined", round));
      send_block(0, make_exact_block(22, LANE_PAGES + POOL_PAGES - model.lane_pages(0)));
      wait_quiet();
      check_status($sformatf("k bound round %0d, pages filled", round));
      if (status_pool_free != 0) begin
        fail($sformatf("status_pool_free %0d with every page of lane 0 and the pool stored",
                       status_pool_free));
      end
      send_release(0, 21);
      send_release(0, 22);
      wait_quiet();
      check_status($sformatf("k bound round %0d released", round));
    end
    send_release(0, 20);
    wait_quiet();
    check_status("k bound rounds released");
    if (status_pool_free != POOL_PAGES) begin
      fail($sformatf("status_pool_free %0d after releasing everything", status_pool_free));
    end
  endtask

  // Every own page is stored, so the copies below all lie in the pool. Lane
  // 0 combines short copies back to back while the other lanes combine
  // copies of one or two pages. A combine holds its old pages until its
  // unpacker has read them and keeps a pool spare for a crossing, so these
  // fill the pool to the last page that the model can promise. The other
  // lanes start beside lane 0's first, second and third combine of a round.
  // Their headers wait for lane 0's combines before them to leave out_,
  // because the model counts an old copy until then and can promise the
  // last page only with a single combine of lane 0 in flight.
  task automatic pool_combines_back_to_back();
    /*verilator no_inline_task*/
    for (int phase = 0; phase < 2; phase++) begin
      int short_copies;
      int other_pages [CHANNELS];
      short_copies = 3 + 2 * phase;
      for (int c = 1; c < CHANNELS; c++) begin
        other_pages[c] = (phase == 0 && c == 2) ? 2 : 1;
      end
      for (int k = 0; k < short_copies; k++) begin
        void'(send(0, 12 + k, 1, 1 + k % 3, 2));
      end
      for (int c = 1; c < CHANNELS; c++) begin
        void'(send(c, 32 * c + 12, 1, groups_for_pages(other_pages[c]), 2));
      end
      wait_quiet();
      check_status($sformatf("short pool copies stored, phase %0d", phase));
      for (int round = 0; round < 3; round++) begin
        int lane_blocks;
        lane_blocks = blocks_out[0];
        for (int pass = 0; pass < 2; pass++) begin
          for (int k = 0; k < short_copies; k++) begin
            void'(send(0, 12 + k, 0, 1 + k % 3, 1));
          end
        end
        for (int c = 1; c < CHANNELS; c++) begin
          codeblock block;
          stimulus_beat header;
          block = send(c, 32 * c + 12, 0, groups_for_pages(other_pages[c]), 1, 2);
          header = stimulus[c][stimulus[c].size() - block.beats() - 1];
          header.watched_channel = 0;
          header.watched_blocks = lane_blocks + round;
        end
        model.fit_margin = POOL_PAGES;
        wait_quiet();
        check_status($sformatf("short pool copies combined, phase %0d round %0d", phase, round));
        if (model.fit_margin != 0) begin
          fail($sformatf("phase %0d round %0d: the pool was left %0d pages short of full", phase,
                         round, model.fit_margin));
        end
      end
      for (int k = 0; k < short_copies; k++) begin
        send_release(0, 12 + k);
      end
      for (int c = 1; c < CHANNELS; c++) begin
        send_release(c, 32 * c + 12);
      end
      wait_quiet();
      check_status($sformatf("short pool copies released, phase %0d", phase));
    end
  endtask

  task automatic run_pressure();
    /*verilator no_inline_task*/
    codeblock exact;

    // Chain walks load the link table while every lane crosses pages in a
    // combine. The new copy is longer than the old one, so the packer's page
    // crossings drift against the unpacker's link reads.
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c, 1, groups_for_pages(16), 2));
      void'(send(c, 32 * c + 1, 1, groups_for_pages(6), 0));
    end
    wait_quiet();
    check_status("chains stored");
    for (int c = 0; c < CHANNELS; c++) begin
      send_release(c, 32 * ((c + 1) % CHANNELS));
      void'(send(c, 32 * c + 1, 0, groups_for_pages(6), 1));
    end
    wait_quiet();
    check_status("combined during walks");
    for (int c = 0; c < CHANNELS; c++) begin
      send_release(c, 32 * c + 1);
    end
    wait_quiet();

    // Own pages used up on every lane, so short codeblocks are written and
    // read in the pool by all lanes at once
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c + 2, 1, groups_for_pages(LANE_PAGES), 2));
    end
    wait_quiet();
    check_status("lanes full");
    for (int round = 0; round < 3; round++) begin
      int groups;
      groups = 1 + 8 * round;
      for (int c = 0; c < CHANNELS; c++) begin
        void'(send(c, 32 * c + 3, 1, groups, 2));
        void'(send(c, 32 * c + 4, 1, groups + c, 0));
      end
      wait_quiet();
      check_status($sformatf("pool round %0d stored", round));
      for (int c = 0; c < CHANNELS; c++) begin
        void'(send(c, 32 * c + 3, 0, groups, 1));
        send_release(c, 32 * c + 4);
      end
      wait_quiet();
      check_status($sformatf("pool round %0d combined", round));
      for (int c = 0; c < CHANNELS; c++) begin
        send_release(c, 32 * c + 3);
      end
      wait_quiet();
    end
    pool_combines_back_to_back();
    for (int c = 0; c < CHANNELS; c++) begin
      send_release(c, 32 * c + 2);
    end
    wait_quiet();
    check_status("released");

    // A codeblock of exactly the pages left on lane 0 and in the pool is
    // stored, where a few bits more would overflow
    void'(send(0, 8, 1, groups_for_pages(28), 2));
    wait_quiet();
    exact = make_exact_block(9, LANE_PAGES - model.lane_pages(0) + POOL_PAGES);
    send_block(0, exact);
    wait_quiet();
    check_status("own and pool pages used up exactly");
    if (status_pool_free != 0) begin
      fail($sformatf("status_pool_free %0d with every pool page stored", status_pool_free));
    end
    send_release(1, 8);
    send_release(2, 9);
    wait_quiet();
    check_status("released again");
    if (status_pool_free != POOL_PAGES) begin
      fail($sformatf("status_pool_free %0d after releasing everything", status_pool_free));
    end

    // Every own page stored, with the last one under a quarter full. No
    // crossing is near and no header is due, so no lane may hold a pool page.
    for (int c = 0; c < CHANNELS; c++) begin
      codeblock block;
      int acc;
      int cnt;
      int bits;
      acc = 0;
      cnt = 0;
      block = make_block(32 * c + 10, 1, (LANE_PAGES - 1) * PAGE_BITS / MAX_GROUP_BITS + 4, 2);
      bits = stream_bits(block.llr, acc, cnt);
      if (pages_of(bits) != LANE_PAGES || bits % PAGE_BITS > PAGE_BITS / 4) begin
        fail($sformatf("codeblock %0d takes %0d bits, not a quarter page into page %0d", block.id,
                       bits, LANE_PAGES));
      end
      send_block(c, block);
    end
    wait_quiet();
    check_status("own pages used up, last page short");
    if (status_pool_free != POOL_PAGES) begin
      fail($sformatf("status_pool_free %0d with no codeblock in the pool and none due",
                     status_pool_free));
    end

    // One lane reads a small old copy from the pool, a word every few
    // cycles, while the other three read and write whole pages there. Its
    // sparse reads meet busy banks, and the last words of the other copies
    // wait for the pool write ports.
    for (int round = 0; round < 2 * LANES; round++) begin
      int reader;
      int style;
      reader = round % LANES;
      style = (round < LANES) ? 3 : 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (c == reader) begin
          void'(send(c, 32 * c + 5, 1, 30, style));
        end else begin
          void'(send(c, 32 * c + 5, 1, groups_for_pages(1), 2));
        end
      end
      wait_quiet();
      check_status($sformatf("sparse reader %0d stored", reader));
      for (int c = 0; c < CHANNELS; c++) begin
        if (c == reader) begin
          void'(send(c, 32 * c + 5, 0, 30, style));
        end else begin
          void'(send(c, 32 * c + 5, 0, groups_for_pages(1), 1));
        end
      end
      wait_quiet();
      check_status($sformatf("sparse reader %0d combined", reader));
      for (int c = 0; c < CHANNELS; c++) begin
        send_release(c, 32 * c + 5);
      end
      wait_quiet();
    end
    for (int c = 0; c < CHANNELS; c++) begin
      send_release(c, 32 * c + 10);
    end
    wait_quiet();
    check_status("released at the end");
    link_write_behind_read();
  endtask

  // Lane 0 combines one-group copies back to back while the other lanes
  // combine one-page copies, every copy in the pool and every own page
  // stored. A one-group copy's end is known only once its first word is
  // back, so reads past its end can still wait at a busy pool bank when the
  // next codeblock's head read goes out. The other lanes pause at random
  // beats to move the bank queues. The draws are seeded, because only about
  // one in a hundred leaves a read waiting at that moment, and any change of
  // stimulus moves them.
  localparam int QUEUED_READ_SEEDS [3] = '{107, 28, 168};

  task automatic head_read_behind_queued_read(int seed);
    /*verilator no_inline_task*/
    void'($urandom(seed));
    for (int c = 0; c < CHANNELS; c++) begin
      void'(send(c, 32 * c + 2, 1, groups_for_pages(LANE_PAGES), 2));
    end
    wait_quiet();
    for (int k = 0; k < 5; k++) begin
      void'(send(0, 3 + k, 1, 1, 2));
    end
    for (int c = 1; c < CHANNELS; c++) begin
      void'(send(c, 32 * c + 3, 1, groups_for_pages(1), 2));
    end
    wait_quiet();
    check_status("one-group copies stored");
    for (int round = 0; round < 4; round++) begin
      for (int c = 1; c < CHANNELS; c++) begin
        void'(send(c, 32 * c + 3, 0, groups_for_pages(1), 1));
        for (int i = stimulus[c].size() - groups_for_pages(1) * GROUP_BEATS; i < stimulus[c].size(); i++) begin
          if (chance(30)) begin
            stimulus[c][i].gap = $urandom_range(3, 1);
          end
        end
      end
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < 5; k++) begin
          void'(send(0, 3 + k, 0, 1, 1, (pass == 0 && k == 0) ? 7 * round : 0));
        end
      end
      wait_quiet();
      check_status($sformatf("one-group copies combined, round %0d", round));
    end
    release_all();
    wait_quiet();
    check_status("one-group copies released");
    if (status_pool_free != POOL_PAGES) begin
      fail($sformatf("status_pool_free %0d after releasing everything", status_pool_free));
    end
  endtask

  // The case runs once for each seed, each time from the state after a
  // reset, as when the seed was chosen
  task automatic queued_read_cases();
    foreach (QUEUED_READ_SEEDS[i]) begin
      if (i > 0) begin
        core_reset(4, spread_ps(i, clk_period_ps, 4));
        wait_ready();
      end
      head_read_behind_queued_read(QUEUED_READ_SEEDS[i]);
    end
  endtask

  // The unpacker's link reads go ahead of the packer's link writes on the
  // lane's link port, so a page crossing of the new copy in the cycle after
  // the unpacker enters a page of the old copy makes the link write wait.
  // The old copy is raw, and the retransmission cancels its first 504 LLRs,
  // which shortens the new copy so that its later crossings come within a
  // cycle or two of the reads. A pause of 0 to 7 cycles early in the data
  // moves the crossings against the reads. A zero retransmission then reads
  // each new copy back.
  task automatic link_write_behind_read();
    /*verilator no_inline_task*/
    for (int pause = 0; pause < 8; pause++) begin
      codeblock stored;
      codeblock again;
      stored = make_block(1, 1, 88, 2);
      send_block(0, stored);
      wait_quiet(50);
      again = repeat_block(stored, 1);
      for (int i = 0; i < 504; i++) begin
        again.llr[i] = (stored.llr[i] == -32) ? 31 : -stored.llr[i];
      end
      send_block(0, again);
      stimulus[0][stimulus[0].size() - again.beats() + 8].gap = pause;
      void'(send(0, 1, 0, 88, 3));
      send_release(0, 1);
      wait_quiet();
      check_status($sformatf("link write behind a read, pause %0d", pause));
    end
  endtask

  task automatic run_config();
    /*verilator no_inline_task*/
    // Reset values: channel c steers to lane c, pool-low threshold 4
    check_status("reset values");

    // Channel 0 steered to lane 2 shares that lane with channel 2
    send_config(0, CFG_STEER, 2);
    void'(send(0, 1, 1, groups_for_pages(20), 2));
    void'(send(2, 65, 1, groups_for_pages(20), 2));
    wait_quiet();
    check_status("two channels on lane 2");
    void'(send(2, 1, 0, groups_for_pages(20), 0));
    send_config(1, CFG_STEER, 3);
    void'(send(1, 33, 1, 20, 0));
    wait_quiet(50);
    void'(send(3, 33, 0, 20, 1));
    void'(send(0, 33, 0, 20, 0, 400));
    wait_quiet();
    check_status("steered retransmissions");

    // Pool-low threshold around the observed free count
    for (int step = 0; step < 5; step++) begin
      int threshold;
      case (step)
        0: threshold = 0;
        1: threshold = int'(status_pool_free);
        2: threshold = int'(status_pool_free) + 1;
        3: threshold = 16;
        default: threshold = 4;
      endcase
      send_config(step % CHANNELS, CFG_POOL_LOW, threshold);
      wait_quiet(20);
      check_status($sformatf("pool-low threshold %0d", threshold));
    end

    // Unknown opcodes count and change nothing else
    send_config(0, 0, 1);
    send_config(1, 5, 1);
    send_config(2, 15, 3);
    wait_quiet(20);
    check_status("unknown opcodes");
    void'(send(0, 2, 1, 8, 0));
    void'(send(2, 2, 0, 8, 0, 60));
    wait_quiet();
    check_status("steering kept");

    // Clear
    send_config(3, CFG_CLEAR, 0);
    wait_quiet(20);
    check_status("cleared");
    send_config(0, CFG_STEER, 0);
    send_config(1, CFG_STEER, 1);
    for (int id = 1; id < 3; id++) begin
      send_release(0, id);
    end
    send_release(1, 33);
    send_release(2, 65);
    wait_quiet();
    check_status("released");

    // The gather case runs here as well, because the bench may have no
    // more than twelve runs
    run_gather();
  endtask

  // Two channels steered to one lane, the second right behind a 12-beat
  // codeblock of the first, whose output is held. With 3 beats let out, the
  // first channel's FIFO (8 beats) fills and its last beat waits in the
  // gather's lane register, with the second channel's first beat in the
  // second entry behind it. The rest of that codeblock waits at the input,
  // so the lane is idle when the first channel moves on, and both beats must
  // still reach their FIFOs. Every lane takes every channel in both places.
  task automatic run_gather();
    /*verilator no_inline_task*/
    for (int lane = 0; lane < LANES; lane++) begin
      for (int held = 0; held < CHANNELS; held++) begin
        int behind;
        int id;
        codeblock late;
        behind = (held + 1) % CHANNELS;
        id = 64 + 8 * lane + 2 * held;
        send_config(held, CFG_STEER, lane);
        send_config(behind, CFG_STEER, lane);
        out_allowance[held] = 0;
        void'(send(held, id, 1, 3, 1));
        late = make_block(id + 1, 1, 1, 1);
        send_block(behind, late, 4);
        stimulus[behind][stimulus[behind].size() - late.beats() + 1].gap = 200;
        wait_cycles(60);
        out_allowance[held] = 3;
        wait_cycles(40);
        out_allowance[held] = -1;
        wait_quiet(20);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      send_config(c, CFG_STEER, c);
    end
    wait_quiet(20);
    check_status("lane register behind a full FIFO");
    for (int id = 64; id < 64 + 8 * LANES; id++) begin
      send_release(id % CHANNELS, id);
    end
    wait_quiet();
    check_status("gather cases released");
  endtask

  task automatic run_errors();
    /*verilator no_inline_task*/
    codeblock block;

    // Storage that fits before the faults below
    capacity_probe();

    // Header of length 0, data and reserved beats outside a codeblock
    stimulus[0].push_back(beat_of(header_payload(3, 1, 0), make_tag(KIND_HEADER, 0), null, 0));
    void'(send(0, 3, 1, 4, 0));
    send_beat(1, 48'h123456789abc, make_tag(KIND_DATA, 0));
    send_beat(1, 48'h0, make_tag(KIND_DATA, 1));
    send_beat(1, 48'h5, make_tag(2'd3, 0));
    void'(send(1, 35, 1, 4, 0));

    // Last flag early, last flag missing, a beat of another kind inside a codeblock
    block = make_block(66, 1, 2, 0);
    block.early_last = 2;
    send_block(2, block);
    block = make_block(67, 1, 2, 0);
    block.missing_last = 1;
    send_block(2, block);
    block = make_block(68, 1, 2, 0);
    block.odd_kind_beat = 3;
    send_block(2, block);
    void'(send(2, 66, 0, 2, 0));
    wait_quiet();
    check_status("framing errors");

    // Retransmission of an id never stored
    void'(send(3, 100, 0, 4, 0));
    wait_quiet(50);
    check_status("invalid descriptor");

    // Length mismatch: passed through, stored as a first transmission, old chain walked
    void'(send(0, 8, 1, groups_for_pages(20), 2));
    wait_quiet();
    void'(send(0, 8, 0, 30, 1));
    wait_quiet(50);
    void'(send(0, 8, 0, 30, 0));
    void'(send(3, 100, 0, 4, 1));
    wait_quiet();
    check_status("length mismatch");

    // Count saturates at 15
    for (int k = 0; k < 12; k++) begin
      send_config(k % CHANNELS, 9, k);
    end
    wait_quiet(50);
    check_status("error count saturated");
    send_config(1, CFG_CLEAR, 0);
    release_all();
    wait_quiet();
    check_status("released");
    if (status_pool_free != POOL_PAGES) begin
      fail($sformatf("status_pool_free %0d after releasing everything", status_pool_free));
    end
    capacity_probe();
  endtask

  task automatic run_random();
    /*verilator no_inline_task*/
    bit stored [CODEBLOCKS];
    int length [CODEBLOCKS];
    in_stall_percent = 20;
    out_stall_percent = 30;
    for (int round = 0; round < 6; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 10; k++) begin
          int id;
          int draw;
          id = 32 * c + $urandom_range(5);
          draw = $urandom_range(99);
          if (draw < 30 && stored[id]) begin
            void'(send(c, id, 0, length[id], $urandom_range(4), $urandom_range(3)));
          end else if (draw < 60) begin
            length[id] = $urandom_range(12, 1);
            stored[id] = 1;
            void'(send(c, id, 1, length[id], $urandom_range(4), $urandom_range(3)));
          end else if (draw < 68) begin
            send_release(c, id);
            stored[id] = 0;
          end else if (draw < 74) begin
            send_config(c, CFG_STEER, $urandom_range(3));
          end else if (draw < 78) begin
            void'(send(c, id, 0, $urandom_range(12, 1), 1));
            stored[id] = 1;
          end else if (draw < 80) begin
            send_config(c, $urandom_range(1) ? 0 : $urandom_range(15, 5), $urandom);
          end else if (draw < 82) begin
            send_beat(c, in_beat_t'({$urandom, $urandom}), make_tag(KIND_DATA, $urandom_range(1)));
          end else if (draw < 86) begin
            send_config(c, CFG_POOL_LOW, $urandom_range(16));
          end else begin
            codeblock block;
            block = make_block(id, 1, $urandom_range(8, 1), $urandom_range(4));
            if ($urandom_range(1)) begin
              block.early_last = $urandom_range(block.beats() - 1);
            end else begin
              block.odd_kind_beat = $urandom_range(block.beats() - 1);
            end
            length[id] = block.groups;
            stored[id] = 1;
            send_block(c, block, $urandom_range(3));
          end
        end
      end
      wait_quiet(100);
      check_status($sformatf("random round %0d", round));

      // Clear only at a quiet point, because the order between a clear and
      // an error counted on another channel is free
      if (round % 2 == 1) begin
        send_config(round % CHANNELS, CFG_CLEAR, 0);
        wait_quiet(20);
        check_status($sformatf("random round %0d cleared", round));
      end
    end
  endtask

  // Checks of the model against the worked example and the fixed groups
  function automatic void check_model_cases();
    /*verilator no_inline_task*/
    int mags [GROUP_LLRS];
    if (code_k(CASE_EXAMPLE_ACC, CASE_EXAMPLE_CNT) != CASE_EXAMPLE_K
        || codeword_bits(CASE_EXAMPLE_MAG, CASE_EXAMPLE_K) != CASE_EXAMPLE_BITS) begin
      fail("model disagrees with the worked example of the code");
    end
    if (code_k(0, GROUP_LLRS) != 0 || code_k(0, 0) != K_MAX) begin
      fail("model picks the wrong k after an all-zero group or at the start");
    end
    foreach (mags[i]) mags[i] = CASE_FITS_224[i] < 0 ? -CASE_FITS_224[i] : CASE_FITS_224[i];
    if (coded_group_bits(mags, 0) != CASE_FITS_224_BITS) begin
      fail("model length of the 224-bit group");
    end
    foreach (mags[i]) mags[i] = CASE_OVER_224[i] < 0 ? -CASE_OVER_224[i] : CASE_OVER_224[i];
    if (coded_group_bits(mags, 0) != CASE_OVER_224_BITS) begin
      fail("model length of the 225-bit group");
    end
    foreach (mags[i]) mags[i] = CASE_K_EDGE[i] < 0 ? -CASE_K_EDGE[i] : CASE_K_EDGE[i];
    if (coded_group_bits(mags, 1) != CASE_K_EDGE_BITS[0]
        || coded_group_bits(mags, 2) != CASE_K_EDGE_BITS[1]) begin
      fail("model length of the group at the k = 2 bound");
    end
  endfunction

  // Watchdog

  initial begin
    int limit_us;
    string name;
    limit_us = 60;
    if ($value$plusargs("test=%s", name) && name == "latency") begin
      limit_us = 150;
    end
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog after %0d us:%s", limit_us, pending_summary()));
    $display("BENCH FAIL");
    $finish;
  end

  // Sequence of a run

  initial begin
    int seed;
    $timeformat(-9, 3, " ns", 12);
    model = new();
    in_valid = '0;
    in_llr = '0;
    in_tag = '0;
    out_ready = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("failures=%d", failure_limit));
    model.verbose = $test$plusargs("verbose");
    check_model_cases();
    power_on_reset();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "core_reset": run_core_reset();
      "ldpc_reset": run_ldpc_reset();
      "overflow": run_overflow();
      "release": run_release();
      "steering": run_steering();
      "independence": run_independence();
      "config": run_config();
      "gather": run_gather();
      "errors": run_errors();
      "random": run_random();
      "code": run_code();
      "pressure": begin
        queued_read_cases();
        run_pressure();
      end
      default: fail({"unknown test ", test_name});
    endcase
    wait_quiet(50);
    if (model.unsure_events != 0) begin
      fail($sformatf("%0d storage outcomes left open by the test", model.unsure_events));
    end
    if (model.unordered_events != 0) begin
      fail($sformatf("%0d same-cycle operations of one id with no modelled order",
                     model.unordered_events));
    end
    note($sformatf("%0d cycles, beats out %0d %0d %0d %0d", cycle, beats_out[0], beats_out[1],
                   beats_out[2], beats_out[3]));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
