// Four-state reset simulation of harq_top, for the RTL or a netlist
`timescale 1ns/1ps

module reset_sim_tb;
  import harq_pkg::*;

  // Cycles after a reset falls before its outputs must be known. The core
  // reset passes a synchronizer that asserts at once, the top's reset
  // register, the lane's reset register and the unit flops.
  localparam int SETTLE = 6;
  localparam int RESET_CYCLES = 16;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam int CODEBLOCK_GROUPS = 3;

  logic clk = 1'b0;
  logic ldpc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ldpc_rst_n = 1'b0;

  logic [CHANNELS-1:0]               in_valid;
  logic [CHANNELS-1:0]               in_ready;
  logic [CHANNELS*IN_BEAT_BITS-1:0]  in_llr;
  logic [CHANNELS*TAG_BITS-1:0]      in_tag;
  logic [CHANNELS-1:0]               out_valid;
  logic [CHANNELS-1:0]               out_ready;
  logic [CHANNELS*OUT_BEAT_BITS-1:0] out_llr;
  logic [POOL_COUNT_BITS-1:0]        status_pool_free;
  logic                              status_pool_low;
  logic                              status_overflow;
  logic                              status_error;
  logic [ERROR_COUNT_BITS-1:0]       status_error_count;
  logic [TOP_CHAINS-1:0]             scan_out;

  harq_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ldpc_clk          (ldpc_clk),
    .ldpc_rst_n        (ldpc_rst_n),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_llr            (in_llr),
    .in_tag            (in_tag),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_llr           (out_llr),
    .status_pool_free  (status_pool_free),
    .status_pool_low   (status_pool_low),
    .status_overflow   (status_overflow),
    .status_error      (status_error),
    .status_error_count(status_error_count),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           ({TOP_CHAINS{1'b0}}),
    .scan_out          (scan_out)
  );

  // Clocks
  always #0.4545 clk = ~clk;
  always #0.4165 ldpc_clk = ~ldpc_clk;

  // Cycle counts and check windows
  // A window opens once its reset has been low for SETTLE edges and stays
  // open to the end, through every later reset.
  int core_cycle = 0;
  int ldpc_cycle = 0;
  int core_low = 0;
  int ldpc_low = 0;
  bit core_checked = 1'b0;
  bit ldpc_checked = 1'b0;
  int failures = 0;
  int core_checks = 0;
  int ldpc_checks = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    core_low <= rst_n ? 0 : core_low + 1;
    if (core_low == SETTLE - 1) begin
      core_checked <= 1'b1;
    end
  end

  always @(posedge ldpc_clk) begin
    ldpc_cycle <= ldpc_cycle + 1;
    ldpc_low <= ldpc_rst_n ? 0 : ldpc_low + 1;
    if (ldpc_low == SETTLE - 1) begin
      ldpc_checked <= 1'b1;
    end
  end

  // Misses, counted by signal, each printed when first seen
  string missed[$];
  int missed_count[$];

  task automatic miss(input string name, input string what);
    string key;
    int index;
    key = {name, " ", what};
    failures++;
    index = -1;
    for (int entry = 0; entry < missed.size(); entry++) begin
      if (missed[entry] == key) begin
        index = entry;
      end
    end
    if (index < 0) begin
      missed.push_back(key);
      missed_count.push_back(0);
      index = missed.size() - 1;
      $display("FAIL: %s, first at core cycle %0d, ldpc cycle %0d (%.3f ns)", key, core_cycle, ldpc_cycle,
               $realtime);
    end
    missed_count[index]++;
  endtask

  // Core-side outputs
  always @(posedge clk) begin
    if (core_checked) begin
      core_checks++;
      if ($isunknown(in_ready)) miss("in_ready", "unknown");
      if ($isunknown(status_pool_free)) miss("status_pool_free", "unknown");
      if ($isunknown(status_pool_low)) miss("status_pool_low", "unknown");
      if ($isunknown(status_overflow)) miss("status_overflow", "unknown");
      if ($isunknown(status_error)) miss("status_error", "unknown");
      if ($isunknown(status_error_count)) miss("status_error_count", "unknown");
      if (core_low >= SETTLE && in_ready !== '0) miss("in_ready", "not low in reset");
    end
  end

  // Lane outputs
  // Valids, readies and requests are checked in every cycle. A beat's
  // channel, flags and count are defined only with out_valid, as the lane's
  // output stream is specified, so they are checked with their valid.
`define CHECK_LANE(lane) \
  always @(posedge clk) begin \
    if (core_checked) begin \
      if ($isunknown(dut.lane.in_ready)) miss(`"lane.in_ready`", "unknown"); \
      if ($isunknown(dut.lane.out_valid)) miss(`"lane.out_valid`", "unknown"); \
      if (dut.lane.out_valid === 1'b1 && $isunknown({dut.lane.out_first, dut.lane.out_last, dut.lane.out_channel})) \
        miss(`"lane.out_first, out_last or out_channel`", "unknown with out_valid"); \
      if ($isunknown(dut.lane.desc_wb_valid)) miss(`"lane.desc_wb_valid`", "unknown"); \
      if ($isunknown(dut.lane.page_req_valid)) miss(`"lane.page_req_valid`", "unknown"); \
      if ($isunknown(dut.lane.page_free_valid)) miss(`"lane.page_free_valid`", "unknown"); \
      if ($isunknown(dut.lane.page_link_valid)) miss(`"lane.page_link_valid`", "unknown"); \
      if ($isunknown(dut.lane.pool_req_valid)) miss(`"lane.pool_req_valid`", "unknown"); \
      if (dut.lane.out_valid === 1'b1 && $isunknown(dut.lane.out_beats)) \
        miss(`"lane.out_beats`", "unknown with out_valid"); \
      if (dut.lane.desc_wb_valid === 1'b1 && $isunknown(dut.lane.desc_wb_id)) \
        miss(`"lane.desc_wb_id`", "unknown with desc_wb_valid"); \
      if (dut.lane.page_req_valid === 1'b1 && $isunknown(dut.lane.page_req_pool)) \
        miss(`"lane.page_req_pool`", "unknown with page_req_valid"); \
      if (dut.lane.page_free_valid === 1'b1 && $isunknown(dut.lane.page_free_page)) \
        miss(`"lane.page_free_page`", "unknown with page_free_valid"); \
      if (dut.lane.page_link_valid === 1'b1 && $isunknown({dut.lane.page_link_write, dut.lane.page_link_page})) \
        miss(`"lane.page_link_write or page`", "unknown with page_link_valid"); \
      if (dut.lane.pool_req_valid === 1'b1 && $isunknown({dut.lane.pool_req_write, dut.lane.pool_req_page, dut.lane.pool_req_word})) \
        miss(`"lane.pool_req fields`", "unknown with pool_req_valid"); \
    end \
  end

  `CHECK_LANE(u_lane0)
  `CHECK_LANE(u_lane1)
  `CHECK_LANE(u_lane2)
  `CHECK_LANE(u_lane3)

  // Decoder-side outputs
  // Each beat goes through a variable before $isunknown, because Icarus
  // answers $isunknown of an indexed part-select for the whole vector.
  always @(posedge ldpc_clk) begin
    logic [OUT_BEAT_BITS-1:0] beat;
    if (ldpc_checked) begin
      ldpc_checks++;
      if ($isunknown(out_valid)) miss("out_valid", "unknown");
      for (int channel = 0; channel < CHANNELS; channel++) begin
        beat = out_llr[channel*OUT_BEAT_BITS +: OUT_BEAT_BITS];
        if (out_valid[channel] === 1'b1 && $isunknown(beat)) begin
          miss($sformatf("out_llr[%0d]", channel), "unknown with out_valid");
        end
      end
      if (ldpc_low >= SETTLE && out_valid !== '0) miss("out_valid", "not low in reset");
    end
  end

  // Output traces for the netlist runs over power-up states
  // Each clock writes a line per cycle once its window is open, sampled at
  // the falling edge so that no flop is changing. A field after "@" is
  // compared only while the valid named there is high.
  string trace_name;
  int trace = 0;

`define TRACE_LANE_NAMES(lane) \
  $fwrite(trace, " %s %s %s %s %s %s %s %s %s %s %s %s %s %s %s %s %s %s %s", \
          `"lane.in_ready`", `"lane.out_valid`", `"lane.out_first@lane.out_valid`", \
          `"lane.out_last@lane.out_valid`", `"lane.out_channel@lane.out_valid`", `"lane.out_beats@lane.out_valid`", \
          `"lane.desc_wb_valid`", `"lane.desc_wb_id@lane.desc_wb_valid`", `"lane.page_req_valid`", \
          `"lane.page_req_pool@lane.page_req_valid`", `"lane.page_free_valid`", `"lane.page_free_page@lane.page_free_valid`", \
          `"lane.page_link_valid`", `"lane.page_link_write@lane.page_link_valid`", `"lane.page_link_page@lane.page_link_valid`", \
          `"lane.pool_req_valid`", `"lane.pool_req_write@lane.pool_req_valid`", `"lane.pool_req_page@lane.pool_req_valid`", \
          `"lane.pool_req_word@lane.pool_req_valid`");

`define TRACE_LANE(lane) \
  $fwrite(trace, " %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b", \
          dut.lane.in_ready, dut.lane.out_valid, dut.lane.out_first, dut.lane.out_last, dut.lane.out_channel, \
          dut.lane.out_beats, dut.lane.desc_wb_valid, dut.lane.desc_wb_id, dut.lane.page_req_valid, \
          dut.lane.page_req_pool, dut.lane.page_free_valid, dut.lane.page_free_page, dut.lane.page_link_valid, \
          dut.lane.page_link_write, dut.lane.page_link_page, dut.lane.pool_req_valid, dut.lane.pool_req_write, \
          dut.lane.pool_req_page, dut.lane.pool_req_word);

  initial begin
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace = $fopen(trace_name, "w");
      if (trace == 0) begin
        $display("FAIL: cannot write the trace %s", trace_name);
        $finish;
      end
      $fwrite(trace, "# clk in_ready status_pool_free status_pool_low status_overflow status_error status_error_count");
      `TRACE_LANE_NAMES(u_lane0)
      `TRACE_LANE_NAMES(u_lane1)
      `TRACE_LANE_NAMES(u_lane2)
      `TRACE_LANE_NAMES(u_lane3)
      $fwrite(trace, "\n# ldpc_clk out_valid\n");
    end
  end

  always @(negedge clk) begin
    if (trace != 0 && core_checked) begin
      $fwrite(trace, "clk %0d %b %b %b %b %b %b", core_cycle, in_ready, status_pool_free, status_pool_low,
              status_overflow, status_error, status_error_count);
      `TRACE_LANE(u_lane0)
      `TRACE_LANE(u_lane1)
      `TRACE_LANE(u_lane2)
      `TRACE_LANE(u_lane3)
      $fwrite(trace, "\n");
    end
  end

  always @(negedge ldpc_clk) begin
    if (trace != 0 && ldpc_checked) begin
      $fwrite(trace, "ldpc_clk %0d %b\n", ldpc_cycle, out_valid);
    end
  end

`ifdef POWER_UP
  initial begin
    #0.1;
    $display("reset: power-up %s, seed %0d, %0d flops loaded, %0d of them at 1", power_up::mode, power_up::seed,
             power_up::flops, power_up::ones);
  end
`endif

  // Input traffic
  // Each channel sends codeblocks of CODEBLOCK_GROUPS groups, eight first
  // transmissions and then their eight retransmissions. A beat holds
  // in_valid until it is taken, through any reset, so the first cycle after
  // a reset already offers it. A core reset cuts the codeblock, and the
  // channel starts again with a header.
  bit traffic = 1'b0;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    initial begin
      in_valid[channel] = 1'b0;
      in_llr[channel*IN_BEAT_BITS +: IN_BEAT_BITS] = 'x;
      in_tag[channel*TAG_BITS +: TAG_BITS] = 'x;
      wait (traffic);
      for (int codeblock = 0; ; codeblock++) begin
        send_codeblock(channel, ID_BITS'(channel * 8 + codeblock % 8), codeblock % 16 < 8);
      end
    end
  end

  task automatic send_codeblock(input int channel, input logic [ID_BITS-1:0] id, input logic first);
    logic [IN_BEAT_BITS-1:0] header;
    bit taken;
    header = '0;
    header[HDR_ID_LSB +: ID_BITS] = id;
    header[HDR_NDI_BIT] = first;
    header[HDR_GROUPS_LSB +: GROUPS_BITS] = GROUPS_BITS'(CODEBLOCK_GROUPS);
    send_beat(channel, header, {KIND_HEADER, 14'd0}, taken);
    for (int beat = 0; taken && beat < CODEBLOCK_GROUPS * GROUP_BEATS; beat++) begin
      send_beat(channel, IN_BEAT_BITS'({$random, $random}),
                {KIND_DATA, beat == CODEBLOCK_GROUPS * GROUP_BEATS - 1, 13'd0}, taken);
    end
  endtask

  task automatic send_beat(input int channel, input logic [IN_BEAT_BITS-1:0] llr,
                           input logic [TAG_BITS-1:0] tag, output bit taken);
    in_llr[channel*IN_BEAT_BITS +: IN_BEAT_BITS] = llr;
    in_tag[channel*TAG_BITS +: TAG_BITS] = tag;
    in_valid[channel] = 1'b1;
    taken = 1'b0;
    while (!taken) begin
      @(posedge clk);
      if (in_ready[channel] === 1'b1) begin
        taken = 1'b1;
      end else if (!rst_n) begin
        break;
      end
    end
    #0.1;
    if (taken) begin
      in_valid[channel] = 1'b0;
      in_llr[channel*IN_BEAT_BITS +: IN_BEAT_BITS] = 'x;
      in_tag[channel*TAG_BITS +: TAG_BITS] = 'x;
    end
  endtask

  // Output beats, to see that the traffic went through
  int beats_out = 0;

  always @(posedge ldpc_clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (out_valid[channel] === 1'b1 && out_ready[channel] === 1'b1) begin
        beats_out++;
      end
    end
  end

  // Reset sequence
  int core_release = 0;

  always @(posedge rst_n) begin
    core_release = core_cycle;
  end

  task automatic run_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_init(input string label);
    while (in_ready === '0 || $isunknown(in_ready)) begin
      @(posedge clk);
      if (core_cycle - core_release > 2000) begin
        miss("in_ready", $sformatf("still low 2000 cycles after %s", label));
        return;
      end
    end
    $display("reset: %s, in_ready rises %0d cycles after rst_n", label, core_cycle - core_release);
  endtask

  initial begin
    out_ready = '1;

    // Power-up, both resets released together
    run_core(RESET_CYCLES);
    #0.2;
    rst_n = 1'b1;
    ldpc_rst_n = 1'b1;
    wait_init("both released together from power-up");
    traffic = 1'b1;
    run_core(200);

    // Core reset alone, in mid-traffic
    #0.3;
    rst_n = 1'b0;
    run_core(RESET_CYCLES);
    #0.3;
    rst_n = 1'b1;
    wait_init("core reset alone");
    run_core(200);

    // Decoder-side reset alone, in mid-traffic
    #0.1;
    ldpc_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ldpc_clk);
    #0.1;
    ldpc_rst_n = 1'b1;
    $display("reset: decoder-side reset alone");
    run_core(200);

    // Both, decoder side released first
    #0.3;
    rst_n = 1'b0;
    ldpc_rst_n = 1'b0;
    run_core(RESET_CYCLES);
    ldpc_rst_n = 1'b1;
    run_core(10);
    #0.3;
    rst_n = 1'b1;
    wait_init("both, decoder side released first");
    run_core(200);

    // Both, core released first
    #0.3;
    rst_n = 1'b0;
    ldpc_rst_n = 1'b0;
    run_core(RESET_CYCLES);
    #0.3;
    rst_n = 1'b1;
    run_core(10);
    ldpc_rst_n = 1'b1;
    wait_init("both, core released first");
    run_core(200);

    // Both together
    #0.3;
    rst_n = 1'b0;
    ldpc_rst_n = 1'b0;
    run_core(RESET_CYCLES);
    #0.3;
    rst_n = 1'b1;
    ldpc_rst_n = 1'b1;
    wait_init("both released together");
    run_core(200);

    for (int entry = 0; entry < missed.size(); entry++) begin
      $display("FAIL: %s in %0d cycles", missed[entry], missed_count[entry]);
    end
    $display("reset: %0d clk and %0d ldpc_clk cycles checked, %0d beats out, %0d misses", core_checks, ldpc_checks,
             beats_out, failures);
    if (trace != 0) begin
      $fclose(trace);
    end
    if (failures == 0 && beats_out > 0) begin
      $display("RESET SIM PASS");
    end else begin
      if (beats_out == 0) begin
        $display("FAIL: no beat left the block, so the traffic checked nothing");
      end
      $display("RESET SIM FAIL");
    end
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (core_cycle > TIMEOUT_CYCLES) begin
      $display("FAIL: the sequence did not finish in %0d cycles", TIMEOUT_CYCLES);
      $display("RESET SIM FAIL");
      $finish;
    end
  end

endmodule
