// Overflow pool. Word w of pool page p lies in bank w mod 4 at address
// p * 16 + w / 4. Each lane has a write port and a read port, and each port's
// request waits in a register of its own, which takes the next request when it
// is empty or its request leaves, so the ready signals depend on our flops
// only. Every bank grants one waiting register a cycle, round robin over the
// eight, and a granted request runs down a fixed pipeline of bank command and
// SRAM. Each port therefore gets its responses in request order: read data
// POOL_LATENCY cycles after acceptance and a write completion one cycle after
// the grant, when no other port wants the same bank.
module harq_pool
  import harq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Word writes, one completion each
  input  logic [LANES-1:0]           pool_wr_valid,
  output logic [LANES-1:0]           pool_wr_ready,
  input  logic [LANES*4-1:0]         pool_wr_page,
  input  logic [LANES*6-1:0]         pool_wr_word,
  input  logic [LANES*WORD_BITS-1:0] pool_wr_wdata,
  output logic [LANES-1:0]           pool_wr_done,

  // Word reads, one response each
  input  logic [LANES-1:0]           pool_rd_valid,
  output logic [LANES-1:0]           pool_rd_ready,
  input  logic [LANES*4-1:0]         pool_rd_page,
  input  logic [LANES*6-1:0]         pool_rd_word,
  output logic [LANES-1:0]           pool_rd_resp_valid,
  output logic [LANES*WORD_BITS-1:0] pool_rd_resp_rdata
);

  localparam int BANK_BITS = $clog2(POOL_BANKS);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int PORTS = 2 * LANES;

  // Request registers, write ports first. The bank is kept one-hot, so that
  // the arbiters start from flops.
  logic [PORTS-1:0]      port_valid;
  logic [PORTS-1:0]      port_ready;
  logic [PORTS*4-1:0]    port_page;
  logic [PORTS*6-1:0]    port_word;
  logic [PORTS-1:0]      request_valid;
  logic [POOL_BANKS-1:0] request_bank [PORTS];
  logic [7:0]            request_addr [PORTS];
  logic [WORD_BITS-1:0]  request_wdata [LANES];
  logic [PORTS-1:0]      request_leave;

  assign port_valid = {pool_rd_valid, pool_wr_valid};
  assign port_page = {pool_rd_page, pool_wr_page};
  assign port_word = {pool_rd_word, pool_wr_word};
  assign port_ready = {PORTS{rst_n}} & (~request_valid | request_leave);
  assign pool_wr_ready = port_ready[LANES-1:0];
  assign pool_rd_ready = port_ready[PORTS-1:LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (port_ready[p]) begin
          request_valid[p] <= port_valid[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (port_valid[p] && port_ready[p]) begin
        request_bank[p] <= POOL_BANKS'(1) << port_word[p*6 +: BANK_BITS];
        request_addr[p] <= {port_page[p*4 +: 4], port_word[p*6+BANK_BITS +: 4]};
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (pool_wr_valid[l] && port_ready[l]) begin
        request_wdata[l] <= pool_wr_wdata[l*WORD_BITS +: WORD_BITS];
      end
    end
  end

  // Bank arbitration
  // Reads go first. A read feeds a combine that is streaming, while a write
  // can wait in its lane's write queue. Taking turns with the same lane's
  // writes halved the read rate of a combine whose copies both lie in the
  // pool, and its data beats waited at the combiner.
  localparam logic [PORTS-1:0] READ_PORTS = {{LANES{1'b1}}, {LANES{1'b0}}};

  logic [PORTS-1:0] bank_request [POOL_BANKS];
  logic [PORTS-1:0] bank_first [POOL_BANKS];
  logic [PORTS-1:0] above_last [POOL_BANKS];
  logic [PORTS-1:0] masked [POOL_BANKS];
  logic [PORTS-1:0] candidates [POOL_BANKS];
  logic [PORTS-1:0] bank_grant [POOL_BANKS];

  always_comb begin
    for (int b = 0; b < POOL_BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        bank_request[b][p] = request_valid[p] && request_bank[p][b];
      end
      bank_first[b] = (|(bank_request[b] & READ_PORTS)) ? bank_request[b] & READ_PORTS : bank_request[b];
      masked[b] = bank_first[b] & above_last[b];
      candidates[b] = (|masked[b]) ? masked[b] : bank_first[b];
      bank_grant[b] = candidates[b] & (~candidates[b] + 1'b1);
    end

    request_leave = '0;
    for (int b = 0; b < POOL_BANKS; b++) begin
      request_leave = request_leave | bank_grant[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < POOL_BANKS; b++) begin
        above_last[b] <= '0;
      end
    end else begin
      for (int b = 0; b < POOL_BANKS; b++) begin
        if (|bank_request[b]) begin
          above_last[b] <= ~(bank_grant[b] | (bank_grant[b] - 1'b1));
        end
      end
    end
  end

  // Bank command registers
  logic [POOL_BANKS-1:0] command_valid;
  logic [POOL_BANKS-1:0] command_write;
  logic [LANE_BITS-1:0]  command_lane [POOL_BANKS];
  logic [7:0]            command_addr [POOL_BANKS];
  logic [WORD_BITS-1:0]  command_wdata [POOL_BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= '0;
    end else begin
      for (int b = 0; b < POOL_BANKS; b++) begin
        command_valid[b] <= |bank_grant[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < POOL_BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (bank_grant[b][p]) begin
          command_write[b] <= p < LANES;
          command_lane[b] <= LANE_BITS'(p % LANES);
          command_addr[b] <= request_addr[p];
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (bank_grant[b][l]) begin
          command_wdata[b] <= request_wdata[l];
        end
      end
    end
  end

  // Banks
  logic [WORD_BITS-1:0] bank_rdata [POOL_BANKS];

  for (genvar b = 0; b < POOL_BANKS; b++) begin : g_bank
    harq_sram_256x64 u_bank (
      .clk  (clk),
      .ce   (command_valid[b]),
      .we   (command_write[b]),
      .addr (command_addr[b]),
      .wdata(command_wdata[b]),
      .rdata(bank_rdata[b])
    );
  end

  // Reads in the SRAM
  logic [POOL_BANKS-1:0] access_read;
  logic [LANE_BITS-1:0]  access_lane [POOL_BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read <= '0;
    end else begin
      access_read <= command_valid & ~command_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < POOL_BANKS; b++) begin
      access_lane[b] <= command_lane[b];
    end
  end

  // Responses
  // A write is complete once its bank has granted it, because every later
  // read of that bank is granted after it. Read data goes from the SRAM
  // through a select on our flops straight to the lane's response register,
  // because every cycle on this path delays the first beat of a codeblock
  // whose head page lies in the pool.
  logic [LANES-1:0] response_hit [POOL_BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_wr_done <= '0;
    end else begin
      pool_wr_done <= request_leave[LANES-1:0];
    end
  end

  always_comb begin
    pool_rd_resp_valid = '0;
    for (int b = 0; b < POOL_BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        response_hit[b][l] = access_read[b] && access_lane[b] == LANE_BITS'(l);
      end
      pool_rd_resp_valid = pool_rd_resp_valid | response_hit[b];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pool_rd_resp_rdata[l*WORD_BITS +: WORD_BITS] = '0;
      for (int b = 0; b < POOL_BANKS; b++) begin
        if (response_hit[b][l]) begin
          pool_rd_resp_rdata[l*WORD_BITS +: WORD_BITS] = pool_rd_resp_rdata[l*WORD_BITS +: WORD_BITS] | bank_rdata[b];
        end
      end
    end
  end

endmodule
