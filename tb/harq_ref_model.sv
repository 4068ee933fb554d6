// Reference model of Eulachon-HARQ at its ports
package harq_ref_model_pkg;
  import harq_pkg::*;

  typedef logic [IN_BEAT_BITS-1:0] in_beat_t;
  typedef logic [OUT_BEAT_BITS-1:0] out_beat_t;
  typedef logic [TAG_BITS-1:0] tag_t;

  localparam int MODE_FIRST = 0;
  localparam int MODE_COMBINE = 1;

  localparam int STORE_FIT = 0;
  localparam int STORE_OVERFLOW = 1;
  localparam int STORE_UNSURE = 2;

  localparam int EARLY_PAGES = 6;

  // Code

  function automatic int code_k(int acc, int cnt);
    int result;
    result = 0;
    for (int k = 0; k <= K_MAX; k++) begin
      if (cnt * (1 << k) <= acc + (49 * cnt) / 128) begin
        result = k;
      end
    end
    return result;
  endfunction

  function automatic int codeword_bits(int mag, int k);
    int q;
    q = mag >> k;
    if (q >= PREFIX_LIMIT) begin
      return MAX_CODEWORD_BITS;
    end
    return q + 1 + k + ((mag != 0) ? 1 : 0);
  endfunction

  function automatic int coded_group_bits(const ref int mags[GROUP_LLRS], input int k);
    int total;
    total = 0;
    foreach (mags[i]) begin
      total += codeword_bits(mags[i], k);
    end
    return total;
  endfunction

  // Stored bits of group `index`, header included; moves A and N on
  function automatic int group_stored_bits(const ref int mags[GROUP_LLRS], input int index,
                                           inout int acc, inout int cnt);
    int k;
    int coded;
    int sum;
    k = code_k(acc, cnt);
    coded = coded_group_bits(mags, k);
    sum = 0;
    foreach (mags[i]) begin
      sum += mags[i];
    end
    acc += sum;
    cnt += GROUP_LLRS;
    if (cnt == COUNT_LIMIT) begin
      acc = acc / 2;
      cnt = COUNT_LIMIT / 2;
    end
    if (index == 0 || coded > MAX_CODED_BITS) begin
      return GROUP_HEADER_BITS + RAW_BODY_BITS;
    end
    return GROUP_HEADER_BITS + coded;
  endfunction

  // Stream length of a whole copy (values -63..63, 32 per group)
  function automatic int stream_bits(const ref int values[$], inout int acc, inout int cnt);
    int mags[GROUP_LLRS];
    int total;
    total = 0;
    for (int g = 0; g < values.size() / GROUP_LLRS; g++) begin
      for (int i = 0; i < GROUP_LLRS; i++) begin
        int v;
        v = values[g * GROUP_LLRS + i];
        mags[i] = (v < 0) ? -v : v;
      end
      total += group_stored_bits(mags, g, acc, cnt);
    end
    return total;
  endfunction

  function automatic int pages_of(int bits);
    return (bits + PAGE_BITS - 1) / PAGE_BITS;
  endfunction

  function automatic int saturate(int value);
    if (value > MAG_MAX) begin
      return MAG_MAX;
    end
    if (value < -MAG_MAX) begin
      return -MAG_MAX;
    end
    return value;
  endfunction

  function automatic int llr_of(in_beat_t beat, int i);
    logic signed [LLR_IN_BITS-1:0] field;
    field = beat[i*LLR_IN_BITS +: LLR_IN_BITS];
    return int'(field);
  endfunction

  function automatic out_beat_t pack_out(const ref int values[$], input int first);
    out_beat_t beat;
    for (int i = 0; i < BEAT_LLRS; i++) begin
      logic [LLR_OUT_BITS-1:0] field;
      field = LLR_OUT_BITS'(values[first + i]);
      beat[i*LLR_OUT_BITS +: LLR_OUT_BITS] = field;
    end
    return beat;
  endfunction

  function automatic in_beat_t pack_in(const ref int values[$], input int first);
    in_beat_t beat;
    for (int i = 0; i < BEAT_LLRS; i++) begin
      logic [LLR_IN_BITS-1:0] field;
      field = LLR_IN_BITS'(values[first + i]);
      beat[i*LLR_IN_BITS +: LLR_IN_BITS] = field;
    end
    return beat;
  endfunction

  // Beats on the input channels

  function automatic tag_t make_tag(logic [1:0] kind, bit last);
    tag_t tag;
    tag = '0;
    tag[TAG_KIND_LSB +: 2] = kind;
    tag[TAG_LAST_BIT] = last;
    return tag;
  endfunction

  function automatic in_beat_t header_payload(int id, bit ndi, int groups);
    in_beat_t payload;
    payload = '0;
    payload[HDR_ID_LSB +: ID_BITS] = ID_BITS'(id);
    payload[HDR_NDI_BIT] = ndi;
    payload[HDR_GROUPS_LSB +: GROUPS_BITS] = GROUPS_BITS'(groups);
    return payload;
  endfunction

  function automatic in_beat_t config_payload(int opcode, int argument);
    in_beat_t payload;
    payload = '0;
    payload[CFG_OP_LSB +: 4] = 4'(opcode);
    payload[CFG_ARG_LSB +: 16] = 16'(argument);
    return payload;
  endfunction

  // A codeblock as the rate dematcher sends it
  class codeblock;
    int id;
    bit ndi;
    int groups;
    int llr[$];
    int early_last = -1;
    bit missing_last = 0;
    int odd_kind_beat = -1;

    // A directed case may demand that the copy is stored where the model's
    // page counts cannot tell, and names itself in the failure messages
    bit must_store = 0;
    string case_name = "";

    function new(int id, bit ndi, int groups);
      this.id = id;
      this.ndi = ndi;
      this.groups = groups;
    endfunction

    function int beats();
      return groups * GROUP_BEATS;
    endfunction

    function tag_t data_tag(int beat);
      bit last;
      tag_t tag;
      last = (beat == beats() - 1) ? !missing_last : (beat == early_last);
      tag = make_tag(KIND_DATA, last);
      if (beat == odd_kind_beat) begin
        tag[TAG_KIND_LSB +: 2] = KIND_CONFIG;
      end
      return tag;
    endfunction
  endclass

  // Descriptor of one codeblock id, with the copy it describes
  class descriptor;
    bit valid;
    int home;
    int groups;
    int acc;
    int cnt;
    int tx;
    int bits;
    int own_pages;
    int pool_pages;
    int values[$];

    // Open: stored or overflowed, to be learnt (values and pages as if stored).
    // Reading: a read-back of an open copy whose branch is not known yet.
    bit open;
    int open_epoch;
    bit reading;

    function descriptor copy();
      descriptor other;
      other = new();
      other.valid = valid;
      other.home = home;
      other.groups = groups;
      other.acc = acc;
      other.cnt = cnt;
      other.tx = tx;
      other.bits = bits;
      other.own_pages = own_pages;
      other.pool_pages = pool_pages;
      other.values = values;
      other.open = open;
      other.open_epoch = open_epoch;
      other.reading = reading;
      return other;
    endfunction

    function int pages();
      return own_pages + pool_pages;
    endfunction
  endclass

  // What one codeblock must look like at out_
  class expectation;
    int channel;
    int id;
    codeblock block;
    int lane;
    int beats;
    int mode;
    out_beat_t data[$];
    out_beat_t alternative[$];
    bit has_alternative;
    descriptor alternative_final;
    expectation partner;
    realtime header_time;
    realtime accept_time[$];
    int seen;
    bit match_main = 1;
    bit match_alternative = 1;
    int old_pool_pages;
    bit check_latency;
    bit cut_allowed;
    bit lossable;
    bit presented;
    bit padding;
    bit done;

    // Read-back of an open copy: data holds the combine with the stored
    // copy, alternative the first transmission after an overflow
    bit open_read;
    descriptor stored_branch;
    descriptor overflow_branch;
    descriptor held_copy;
    int open_epoch;
    bit resolved;
    int resolved_mode;
    bit pause_watched;
    bit pause_broken;
  endclass

  // Accepted input beat, waiting for its turn in the model. A header or
  // release carries its codeblock id in operation_id, else -1.
  class input_event;
    in_beat_t llr;
    tag_t tag;
    realtime time_accepted;
    codeblock block;
    longint accept_cycle;
    int operation_id = -1;
  endclass

  class harq_model;
    descriptor desc[CODEBLOCKS];
    bit in_flight[CODEBLOCKS];

    // Headers and releases of each id not yet served, in port order
    input_event operations[CODEBLOCKS][$];
    longint accept_cycle;

    // Configuration and status
    int steer[CHANNELS];
    int pool_low_threshold;
    int error_count;
    bit overflow_flag;
    int overflow_events;
    int unsure_events;
    int unordered_events;

    // Storage outcomes that the test lets the model learn. An unsure outcome
    // is then left open and learnt from a later read-back, status_overflow
    // or status_error_count; everything after it is checked against it.
    bit learn_outcomes;
    int clear_epoch;
    bit overflow_open;
    bit overflow_unexplained;
    int open_events;
    int learned_stored;
    int learned_overflowed;
    int reads_in_flight;
    expectation error_open[$];
    expectation resolved_now[$];

    // Pages held beyond the stored chains until the next quiet point
    int pending_free_own[LANES];
    int pending_free_pool;
    int transient[LANES];

    // Pool pages of old copies that each lane's combines are still reading
    int old_pool[LANES];

    // Smallest worst-case margin of a copy promised to fit, since the test set it
    int fit_margin;

    // Input side of each channel, with the framing as the port sees it
    input_event waiting[CHANNELS][$];
    int port_remaining[CHANNELS];
    bit in_codeblock[CHANNELS];
    int beat_index[CHANNELS];
    codeblock current_block[CHANNELS];
    expectation current_expect[CHANNELS];

    // Output side of each channel
    expectation expected[CHANNELS][$];

    bit latency_checks;
    bit verbose;

    function new();
      foreach (desc[i]) begin
        desc[i] = new();
      end
      reset();
    endfunction

    // Core reset: descriptors, configuration and status back to their reset values
    function void reset();
      foreach (desc[i]) begin
        desc[i].valid = 0;
        desc[i].values.delete();
        desc[i].own_pages = 0;
        desc[i].pool_pages = 0;
        desc[i].open = 0;
        desc[i].reading = 0;
        in_flight[i] = 0;
        operations[i].delete();
      end
      for (int c = 0; c < CHANNELS; c++) begin
        steer[c] = c;
        waiting[c].delete();
        port_remaining[c] = 0;
        in_codeblock[c] = 0;
        current_block[c] = null;
        current_expect[c] = null;
      end
      for (int l = 0; l < LANES; l++) begin
        pending_free_own[l] = 0;
        transient[l] = 0;
        old_pool[l] = 0;
      end
      pending_free_pool = 0;
      pool_low_threshold = 4;
      error_count = 0;
      overflow_flag = 0;
      overflow_open = 0;
      overflow_unexplained = 0;
      reads_in_flight = 0;
      error_open.delete();
      resolved_now.delete();
    endfunction

    // Expectations behind a core reset can be cut short or lost
    function void core_reset();
      for (int c = 0; c < CHANNELS; c++) begin
        foreach (expected[c][i]) begin
          expected[c][i].cut_allowed = 1;
          expected[c][i].check_latency = 0;
          if (expected[c][i].seen == 0) begin
            expected[c][i].lossable = 1;
          end
        end
      end
      reset();
    endfunction

    // After the reset has reached the output side, codeblocks not yet started
    // at out_ are gone. One whose first beat was already offered at out_ has
    // started, because out_valid is not taken back, and it is padded.
    function void drop_lost();
      for (int c = 0; c < CHANNELS; c++) begin
        expectation kept[$];
        foreach (expected[c][i]) begin
          if (!(expected[c][i].lossable && expected[c][i].seen == 0 && !expected[c][i].presented)) begin
            kept.push_back(expected[c][i]);
          end
        end
        expected[c] = kept;
      end
    endfunction

    function void count_error(string reason);
      if (error_count < 15) begin
        error_count++;
      end
      if (verbose) begin
        $display("%t model: error counted, %s", $realtime, reason);
      end
    endfunction

    // Page accounting: 0 counts finished chains only, 1 adds chains in flight,
    // 2 also counts pages that walks and combines may still hold
    function int own_held(int lane, int skip_id, int view);
      int total;
      total = (view == 2) ? pending_free_own[lane] + transient[lane] : 0;
      foreach (desc[i]) begin
        if (desc[i].valid && desc[i].home == lane && i != skip_id
            && (view > 0 || (!in_flight[i] && !desc[i].open))) begin
          total += desc[i].own_pages;
        end
      end
      return total;
    endfunction

    function int pool_held(int skip_id, int view);
      int total;
      total = (view == 2) ? pending_free_pool : 0;
      foreach (desc[i]) begin
        if (desc[i].valid && i != skip_id && (view > 0 || (!in_flight[i] && !desc[i].open))) begin
          total += desc[i].pool_pages;
        end
      end
      return total;
    endfunction

    // Other lanes at their own limit can each hold one pool page as a spare.
    // A pool spare of the storing lane is not counted, because that lane
    // takes it for its own next page.
    function int pool_spare_slack(int lane);
      int slack;
      slack = 0;
      for (int l = 0; l < LANES; l++) begin
        if (l != lane && own_held(l, -1, 2) + 2 >= LANE_PAGES) begin
          slack++;
        end
      end
      return slack;
    endfunction

    // A combine on another lane keeps each page of its old copy until its
    // unpacker has read it, while it writes the new copy. We count the old
    // copy's pool pages until that combine has left the block. The storing
    // lane's own old copy is covered by its margin.
    function int other_old_pool(int lane);
      int total;
      total = 0;
      for (int l = 0; l < LANES; l++) begin
        if (l != lane) begin
          total += old_pool[l];
        end
      end
      return total;
    endfunction

    // Whether a copy of `need` pages will be stored on `lane`. A combine reuses
    // the old pages as the unpacker frees them, with up to two pages of lag.
    function int storage_outcome(int lane, int need, int id, bit combine, output int own_part);
      int margin;
      int own_worst;
      int pool_worst;
      int own_best;
      int pool_best;
      int own_expected;
      int own_clear;
      int pool_clear;
      int early_need;
      int room;
      margin = combine ? 2 : 0;
      own_worst = LANE_PAGES - own_held(lane, id, 2);
      if (own_worst < 0) begin
        own_worst = 0;
      end
      pool_worst = POOL_PAGES - pool_held(id, 2) - pool_spare_slack(lane) - other_old_pool(lane);
      own_clear = LANE_PAGES - own_held(lane, id, 1) - transient[lane];
      if (own_clear < 0) begin
        own_clear = 0;
      end
      pool_clear = POOL_PAGES - pool_held(id, 1) - pool_spare_slack(lane) - other_old_pool(lane);
      own_best = LANE_PAGES - own_held(lane, id, 0);
      pool_best = POOL_PAGES - pool_held(id, 0);
      own_expected = LANE_PAGES - own_held(lane, id, 1);
      if (own_expected < 0) begin
        own_expected = 0;
      end
      own_part = (need < own_expected) ? need : own_expected;
      // Walks started just before free their pages long before the copy has
      // filled its first few pages, so they count only against those
      early_need = (need + margin <= EARLY_PAGES) ? need + margin : EARLY_PAGES;
      if (need + margin <= own_clear + pool_clear && early_need <= own_worst + pool_worst) begin
        room = own_clear + pool_clear - need - margin;
        if (own_worst + pool_worst - early_need < room) begin
          room = own_worst + pool_worst - early_need;
        end
        if (room < fit_margin) begin
          fit_margin = room;
        end
        return STORE_FIT;
      end
      if (need > own_best + pool_best) begin
        return STORE_OVERFLOW;
      end
      return STORE_UNSURE;
    endfunction

    function void free_copy(int id);
      descriptor d;
      d = desc[id];
      if (d.valid) begin
        pending_free_own[d.home] += d.own_pages;
        pending_free_pool += d.pool_pages;
      end

      // An open copy dropped unread may be the one that set status_overflow
      if (d.open && d.open_epoch == clear_epoch) begin
        overflow_unexplained = 0;
      end
      d.valid = 0;
      d.open = 0;
    endfunction

    // A quiet point: every write-back and chain walk is done
    function void settle();
      for (int l = 0; l < LANES; l++) begin
        pending_free_own[l] = 0;
        transient[l] = 0;
        old_pool[l] = 0;
      end
      pending_free_pool = 0;
      foreach (in_flight[i]) begin
        in_flight[i] = 0;
      end
    endfunction

    // Pages that chain walks may still be returning
    function int pages_to_walk();
      int total;
      total = pending_free_pool;
      for (int l = 0; l < LANES; l++) begin
        total += pending_free_own[l] + transient[l];
      end
      return total;
    endfunction

    function int predicted_pool_used();
      return pool_held(-1, 1);
    endfunction

    // Pool pages that spare handling can move either way
    function int pool_tolerance();
      int tolerance;
      tolerance = 0;
      for (int l = 0; l < LANES; l++) begin
        int lane_pool;
        lane_pool = 0;
        foreach (desc[i]) begin
          if (desc[i].valid && desc[i].home == l) begin
            lane_pool += desc[i].pool_pages;
          end
        end
        if (lane_pool > 0 || own_held(l, -1, 1) + 2 >= LANE_PAGES) begin
          tolerance += 2;
        end
      end
      return tolerance;
    endfunction

    function int lane_pages(int lane);
      int total;
      total = 0;
      foreach (desc[i]) begin
        if (desc[i].valid && desc[i].home == lane) begin
          total += desc[i].pages();
        end
      end
      return total;
    endfunction

    // One codeblock against a descriptor: outputs, new copy, counted error
    function void run_codeblock(descriptor previous, codeblock block, int channel,
                                output descriptor after, output int mode,
                                output bit rejected, ref out_beat_t beats[$]);
      int values[$];
      bit combine;
      combine = !block.ndi && previous.valid && previous.groups == block.groups;
      rejected = !block.ndi && !combine;
      mode = combine ? MODE_COMBINE : MODE_FIRST;
      for (int i = 0; i < block.llr.size(); i++) begin
        int value;
        value = block.llr[i];
        if (combine) begin
          value = saturate(value + previous.values[i]);
        end
        values.push_back(value);
      end
      beats.delete();
      for (int b = 0; b < block.beats(); b++) begin
        beats.push_back(pack_out(values, b * BEAT_LLRS));
      end
      after = new();
      after.valid = 1;
      after.home = combine ? previous.home : steer[channel];
      after.groups = block.groups;
      after.acc = combine ? previous.acc : 0;
      after.cnt = combine ? previous.cnt : 0;
      after.tx = combine ? ((previous.tx < 7) ? previous.tx + 1 : 7) : 1;
      after.bits = stream_bits(values, after.acc, after.cnt);
      after.values = values;
    endfunction

    // Header of a codeblock reaches its turn
    function void start_codeblock(int channel, input_event header);
      codeblock block;
      descriptor previous;
      expectation exp;
      block = header.block;
      if (block == null || block.id != int'(header.llr[HDR_ID_LSB +: ID_BITS])
          || block.groups != int'(header.llr[HDR_GROUPS_LSB +: GROUPS_BITS])) begin
        $fatal(1, "bench: header beat on channel %0d has no matching codeblock", channel);
      end
      previous = desc[block.id];
      exp = new();
      exp.channel = channel;
      exp.id = block.id;
      exp.block = block;
      exp.beats = block.beats();
      exp.header_time = header.time_accepted;
      exp.check_latency = latency_checks;
      if (previous.reading && !block.ndi) begin
        unsure_events++;
        $display("BENCH FAIL model: retransmission of id %0d before the outcome of its open copy was learnt",
                 block.id);
      end
      if (previous.open && !block.ndi && previous.groups == block.groups) begin
        read_open_copy(channel, block, previous, exp);
      end else begin
        store_codeblock(channel, block, previous, exp);
      end
      expected[channel].push_back(exp);
      current_expect[channel] = exp;
      current_block[channel] = block;
      in_codeblock[channel] = 1;
      beat_index[channel] = 0;
    endfunction

    function void store_codeblock(int channel, codeblock block, descriptor previous, expectation exp);
      descriptor after;
      int mode;
      bit rejected;
      int need;
      int own_part;
      int outcome;
      run_codeblock(previous, block, channel, after, mode, rejected, exp.data);
      exp.mode = mode;
      exp.lane = after.home;

      // Walk of a replaced copy
      if (mode != MODE_COMBINE && previous.valid) begin
        free_copy(block.id);
      end
      if (rejected) begin
        count_error($sformatf("retransmission of id %0d rejected", block.id));
      end

      // Storage of the new copy
      need = pages_of(after.bits);
      outcome = storage_outcome(after.home, need, block.id, mode == MODE_COMBINE, own_part);

      // Demanded storage is never left open to be learnt
      if (block.must_store && outcome == STORE_UNSURE) begin
        outcome = STORE_FIT;
      end else if (block.must_store && outcome == STORE_OVERFLOW) begin
        unsure_events++;
        $display("BENCH FAIL model: storage of id %0d demanded, but its %0d pages are not free on lane %0d",
                 block.id, need, after.home);
      end
      if (outcome == STORE_UNSURE && learn_outcomes) begin
        // Held as stored until learnt, and its partial copy may be walked
        // back as after an overflow
        after.open = 1;
        after.open_epoch = clear_epoch;
        overflow_open = 1;
        open_events++;
        transient[after.home] += need;
        pending_free_pool += need;
      end else if (outcome == STORE_UNSURE) begin
        unsure_events++;
        $display("BENCH FAIL model: storage of id %0d (%0d pages on lane %0d) is not determined by the test",
                 block.id, need, after.home);
      end
      if (mode == MODE_COMBINE) begin
        transient[after.home] += 2;
        old_pool[after.home] += previous.pool_pages;
        exp.old_pool_pages = previous.pool_pages;
      end
      if (outcome == STORE_FIT || after.open) begin
        after.own_pages = own_part;
        after.pool_pages = need - own_part;
      end else begin
        after.valid = 0;
        overflow_flag = 1;
        overflow_events++;
        transient[after.home] += LANE_PAGES;
        pending_free_pool += POOL_PAGES;
      end
      desc[block.id] = after;
      in_flight[block.id] = 1;
      if (verbose) begin
        $display("%t model: ch%0d id %0d %s groups %0d lane %0d bits %0d pages %0d%s", $realtime,
                 channel, block.id, (mode == MODE_COMBINE) ? "combine" : "first", block.groups,
                 after.home, after.bits, need,
                 after.open ? " open" : (outcome == STORE_FIT) ? "" : " overflow");
      end
    endfunction

    // Retransmission of an open copy. It combines if the copy was stored, and
    // otherwise is rejected and stored as a first transmission. Both must fit,
    // and the larger is held until the output shows which it was.
    function void read_open_copy(int channel, codeblock block, descriptor previous, expectation exp);
      descriptor lost;
      descriptor stored_after;
      descriptor lost_after;
      descriptor held;
      int mode;
      bit rejected;
      int stored_need;
      int lost_need;
      int stored_own;
      int lost_own;
      lost = previous.copy();
      lost.valid = 0;
      lost.open = 0;
      run_codeblock(previous, block, channel, stored_after, mode, rejected, exp.data);
      run_codeblock(lost, block, channel, lost_after, mode, rejected, exp.alternative);
      exp.mode = MODE_COMBINE;
      exp.lane = stored_after.home;
      exp.has_alternative = 1;
      exp.open_read = 1;
      exp.open_epoch = previous.open_epoch;
      exp.old_pool_pages = previous.pool_pages;
      stored_need = pages_of(stored_after.bits);
      lost_need = pages_of(lost_after.bits);
      if (stored_after.home != lost_after.home
          || storage_outcome(stored_after.home, stored_need, block.id, 1, stored_own) != STORE_FIT
          || storage_outcome(lost_after.home, lost_need, block.id, 0, lost_own) != STORE_FIT) begin
        unsure_events++;
        $display("BENCH FAIL model: read-back of the open copy of id %0d (%0d or %0d pages) is not determined by the test",
                 block.id, stored_need, lost_need);
      end
      stored_after.own_pages = stored_own;
      stored_after.pool_pages = stored_need - stored_own;
      lost_after.own_pages = lost_own;
      lost_after.pool_pages = lost_need - lost_own;
      exp.stored_branch = stored_after;
      exp.overflow_branch = lost_after;
      held = stored_after.copy();
      held.own_pages = (stored_own > lost_own) ? stored_own : lost_own;
      held.pool_pages = (stored_after.pool_pages > lost_after.pool_pages) ? stored_after.pool_pages
                                                                         : lost_after.pool_pages;
      held.reading = 1;
      held.open_epoch = previous.open_epoch;
      exp.held_copy = held;
      transient[held.home] += 2;
      old_pool[held.home] += previous.pool_pages;
      desc[block.id] = held;
      in_flight[block.id] = 1;
      reads_in_flight++;
      if (verbose) begin
        $display("%t model: ch%0d id %0d read-back of an open copy, %0d or %0d pages", $realtime,
                 channel, block.id, stored_need, lost_need);
      end
    endfunction

    // A read-back has left out_. Equal outputs (an all-zero stored copy)
    // leave it to the error count at the next quiet point.
    function void resolve_read(expectation item);
      reads_in_flight--;
      if (item.match_main && item.match_alternative) begin
        if (item.stored_branch.own_pages != item.overflow_branch.own_pages
            || item.stored_branch.pool_pages != item.overflow_branch.pool_pages) begin
          unsure_events++;
          $display("BENCH FAIL model: read-back of id %0d fits both outcomes, whose pages differ",
                   item.id);
        end
        error_open.push_back(item);
        return;
      end
      settle_read(item, item.match_alternative);
    endfunction

    function void settle_read(expectation item, bit overflowed);
      item.resolved = 1;
      item.resolved_mode = overflowed ? MODE_FIRST : MODE_COMBINE;
      if (overflowed) begin
        learned_overflowed++;
        count_error($sformatf("retransmission of id %0d rejected, its copy had overflowed", item.id));
        if (item.open_epoch == clear_epoch) begin
          overflow_flag = 1;
          overflow_unexplained = 0;
        end
      end else begin
        learned_stored++;
      end
      if (desc[item.id] == item.held_copy) begin
        desc[item.id] = overflowed ? item.overflow_branch : item.stored_branch;
      end
      if (verbose) begin
        $display("%t model: open copy of id %0d learnt as %s", $realtime, item.id,
                 overflowed ? "overflowed" : "stored");
      end
      resolved_now.push_back(item);
    endfunction

    // status_overflow at a quiet point. Where an open outcome may have set
    // it, the value is learnt, and 0 means that every open copy since the
    // last clear was stored.
    function bit learn_overflow(bit observed);
      expectation still[$];
      if (overflow_flag || !overflow_open) begin
        return observed == overflow_flag;
      end
      overflow_open = 0;
      overflow_flag = observed;
      overflow_unexplained = observed;
      if (!observed) begin
        foreach (desc[i]) begin
          if (desc[i].open && desc[i].open_epoch == clear_epoch) begin
            desc[i].open = 0;
            learned_stored++;
          end
        end
        foreach (error_open[i]) begin
          if (error_open[i].open_epoch == clear_epoch) begin
            settle_read(error_open[i], 0);
          end else begin
            still.push_back(error_open[i]);
          end
        end
        error_open = still;
      end
      return 1;
    endfunction

    // A status_overflow learnt as 1 must come from an open copy of this
    // clear's epoch, so once none is left open one of them overflowed
    function bit overflow_explained();
      if (!overflow_unexplained) begin
        return 1;
      end
      foreach (desc[i]) begin
        if ((desc[i].open || desc[i].reading) && desc[i].open_epoch == clear_epoch) begin
          return 1;
        end
      end
      foreach (error_open[i]) begin
        if (error_open[i].open_epoch == clear_epoch) begin
          return 1;
        end
      end
      overflow_unexplained = 0;
      return 0;
    endfunction

    // status_error_count at a quiet point, with read-backs whose error is
    // open. Only all or none of them can be told apart.
    function bit learn_errors(int observed);
      int open_count;
      bit overflowed;
      open_count = error_open.size();
      if (open_count == 0) begin
        return observed == error_count;
      end
      if (observed < error_count || observed > error_count + open_count) begin
        return 0;
      end
      if (error_count + open_count > 15 || (observed != error_count && observed != error_count + open_count)) begin
        unsure_events++;
        $display("BENCH FAIL model: %0d errors of %0d open read-backs are not determined by the test",
                 observed - error_count, open_count);
        error_open.delete();
        error_count = observed;
        return 1;
      end
      overflowed = observed != error_count;
      foreach (error_open[i]) begin
        settle_read(error_open[i], overflowed);
      end
      error_open.delete();
      return 1;
    endfunction

    function int open_copies();
      int total;
      total = 0;
      foreach (desc[i]) begin
        total += desc[i].valid && desc[i].open;
      end
      return total;
    endfunction

    // Pool pages of open copies, which are free if they overflowed
    function int open_pool_pages();
      int total;
      total = 0;
      foreach (desc[i]) begin
        if (desc[i].valid && desc[i].open) begin
          total += desc[i].pool_pages;
        end
      end
      return total;
    endfunction

    // Own pages of open copies. A copy stored while the own list was empty
    // takes its head page and early pages from the pool, and the own pages
    // of its old copy come free behind it, so these may sit in the pool
    // until the copy is read back.
    function int open_own_pages();
      int total;
      total = 0;
      foreach (desc[i]) begin
        if (desc[i].valid && desc[i].open) begin
          total += desc[i].own_pages;
        end
      end
      return total;
    endfunction

    // Two headers of one id in one cycle: the other order is also legal
    function void add_other_order(expectation first, codeblock first_block, descriptor first_before,
                                  expectation second, codeblock second_block);
      descriptor middle;
      descriptor final_state;
      int mode;
      bit rejected;
      run_codeblock(first_before, second_block, second.channel, middle, mode, rejected,
                    second.alternative);
      run_codeblock(middle, first_block, first.channel, final_state, mode, rejected,
                    first.alternative);
      first.has_alternative = 1;
      second.has_alternative = 1;
      first.partner = second;
      second.partner = first;
      final_state.own_pages = desc[second_block.id].own_pages;
      final_state.pool_pages = desc[second_block.id].pool_pages;
      final_state.valid = desc[second_block.id].valid;
      second.alternative_final = final_state;
    endfunction

    function void configure(int channel, in_beat_t payload);
      int opcode;
      int argument;
      opcode = int'(payload[CFG_OP_LSB +: 4]);
      argument = int'(payload[IN_BEAT_BITS-1:CFG_ARG_LSB]);
      case (opcode)
        CFG_STEER: steer[channel] = argument & 3;
        CFG_POOL_LOW: pool_low_threshold = argument & 31;
        CFG_RELEASE: free_copy(argument & 127);
        CFG_CLEAR: begin
          if (reads_in_flight > 0 || error_open.size() > 0 || overflow_unexplained) begin
            unsure_events++;
            $display("BENCH FAIL model: clear before the outcome of a read-back was learnt");
            error_open.delete();
          end
          error_count = 0;
          overflow_flag = 0;
          overflow_open = 0;
          clear_epoch++;
        end
        default: count_error($sformatf("opcode %0d", opcode));
      endcase
    endfunction

    // A header or release waits for every one of its id taken before it
    function bit blocked(int channel, input_event event_in);
      if (event_in.operation_id < 0) begin
        return 0;
      end
      return operations[event_in.operation_id][0] != event_in;
    endfunction

    function void step(int channel, input_event event_in);
      int kind;
      kind = int'(event_in.tag[TAG_KIND_LSB +: 2]);
      if (event_in.operation_id >= 0) begin
        void'(operations[event_in.operation_id].pop_front());
      end
      if (in_codeblock[channel]) begin
        int index;
        codeblock block;
        index = beat_index[channel];
        block = current_block[channel];
        if (event_in.llr != pack_in(block.llr, index * BEAT_LLRS)) begin
          $fatal(1, "bench: data beat %0d of id %0d on channel %0d differs from its codeblock",
                 index, block.id, channel);
        end
        current_expect[channel].accept_time.push_back(event_in.time_accepted);
        if (event_in.tag[TAG_LAST_BIT] && index != block.beats() - 1) begin
          count_error("last flag before the final beat");
        end
        if (!event_in.tag[TAG_LAST_BIT] && index == block.beats() - 1) begin
          count_error("last flag missing");
        end
        beat_index[channel] = index + 1;
        if (index + 1 == block.beats()) begin
          in_codeblock[channel] = 0;
        end
        return;
      end
      case (kind)
        int'(KIND_HEADER): begin
          if (int'(event_in.llr[HDR_GROUPS_LSB +: GROUPS_BITS]) == 0) begin
            count_error("header with length 0");
          end else begin
            start_codeblock(channel, event_in);
          end
        end
        int'(KIND_CONFIG): configure(channel, event_in.llr);
        int'(KIND_DATA): count_error("data beat outside a codeblock");
        default: count_error("reserved kind outside a codeblock");
      endcase
    endfunction

    // Work through every channel until each is empty or blocked
    function void advance();
      bit moved;
      do begin
        moved = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          while (waiting[c].size() > 0 && !blocked(c, waiting[c][0])) begin
            step(c, waiting[c].pop_front());
            moved = 1;
          end
        end
      end while (moved);
    endfunction

    // Beat accepted at an input port. Headers and releases join their id's
    // queue here, in port order.
    function void accept(int channel, in_beat_t llr, tag_t tag, realtime when, codeblock block);
      input_event event_in;
      int kind;
      event_in = new();
      event_in.llr = llr;
      event_in.tag = tag;
      event_in.time_accepted = when;
      event_in.block = block;
      event_in.accept_cycle = accept_cycle;
      kind = int'(tag[TAG_KIND_LSB +: 2]);
      if (port_remaining[channel] > 0) begin
        port_remaining[channel]--;
      end else if (kind == int'(KIND_HEADER) && llr[HDR_GROUPS_LSB +: GROUPS_BITS] != '0) begin
        port_remaining[channel] = GROUP_BEATS * int'(llr[HDR_GROUPS_LSB +: GROUPS_BITS]);
        event_in.operation_id = int'(llr[HDR_ID_LSB +: ID_BITS]);
      end else if (kind == int'(KIND_CONFIG) && llr[CFG_OP_LSB +: 4] == CFG_RELEASE) begin
        event_in.operation_id = int'(llr[CFG_ARG_LSB +: ID_BITS]);
      end
      if (event_in.operation_id >= 0) begin
        operations[event_in.operation_id].push_back(event_in);
      end
      waiting[channel].push_back(event_in);
    endfunction

    // Two headers of one id taken in one cycle get both orders. They must be
    // the only operations of that id not yet served, and the first items of
    // their channels; other same-cycle operations of one id are not modelled.
    function void accept_cycle_done();
      input_event taken [CHANNELS];
      for (int c = 0; c < CHANNELS; c++) begin
        taken[c] = null;
        if (waiting[c].size() > 0 && waiting[c][$].accept_cycle == accept_cycle
            && waiting[c][$].operation_id >= 0) begin
          taken[c] = waiting[c][$];
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int other = c + 1; other < CHANNELS; other++) begin
          if (taken[c] != null && taken[other] != null
              && taken[c].operation_id == taken[other].operation_id) begin
            int id;
            id = taken[c].operation_id;
            if (waiting[c].size() == 1 && waiting[other].size() == 1
                && operations[id].size() == 2 && !desc[id].open && !desc[id].reading
                && taken[c].tag[TAG_KIND_LSB +: 2] == KIND_HEADER
                && taken[other].tag[TAG_KIND_LSB +: 2] == KIND_HEADER
                && taken[c].block != null && taken[other].block != null) begin
              descriptor previous;
              previous = desc[id].copy();
              step(c, waiting[c].pop_front());
              step(other, waiting[other].pop_front());
              add_other_order(current_expect[c], taken[c].block, previous, current_expect[other],
                              taken[other].block);
            end else begin
              unordered_events++;
              $display("%t BENCH FAIL model: operations of id %0d taken in one cycle on channels %0d and %0d have no modelled order",
                       $realtime, id, c, other);
            end
          end
        end
      end
      accept_cycle++;
      advance();
    endfunction

    function bit idle();
      for (int c = 0; c < CHANNELS; c++) begin
        if (waiting[c].size() > 0 || in_codeblock[c] || expected[c].size() > 0) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

endpackage
