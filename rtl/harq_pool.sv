// Overflow pool. Word w of pool page p lies in bank w mod 4 at address
// p * 16 + w / 4. Each lane's request waits in a register of its own, which
// takes the next request when it is empty or its request leaves, so
// pool_req_ready depends on our flops only. Every bank grants one waiting
// register a cycle, round robin, and a granted request runs down a fixed
// pipeline of bank command, SRAM and lane response. A lane therefore gets its
// responses in request order, POOL_LATENCY cycles after acceptance when no
// other lane wants the same bank, and up to LANES - 1 cycles later when one
// does.
module harq_pool
  import harq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LANES-1:0]           pool_req_valid,
  output logic [LANES-1:0]           pool_req_ready,
  input  logic [LANES-1:0]           pool_req_write,
  input  logic [LANES*4-1:0]         pool_req_page,
  input  logic [LANES*6-1:0]         pool_req_word,
  input  logic [LANES*WORD_BITS-1:0] pool_req_wdata,
  output logic [LANES-1:0]           pool_resp_valid,
  output logic [LANES*WORD_BITS-1:0] pool_resp_rdata
);

  localparam int BANK_BITS = $clog2(POOL_BANKS);
  localparam int LANE_BITS = $clog2(LANES);

  // Request registers. The bank is kept one-hot, so that the arbiters start
  // from flops.
  logic [LANES-1:0]      request_valid;
  logic [POOL_BANKS-1:0] request_bank [LANES];
  logic [LANES-1:0]      request_write;
  logic [7:0]            request_addr [LANES];
  logic [WORD_BITS-1:0]  request_wdata [LANES];
  logic [LANES-1:0]      request_leave;

  assign pool_req_ready = {LANES{rst_n}} & (~request_valid | request_leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (pool_req_ready[l]) begin
          request_valid[l] <= pool_req_valid[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (pool_req_valid[l] && pool_req_ready[l]) begin
        request_bank[l] <= POOL_BANKS'(1) << pool_req_word[l*6 +: BANK_BITS];
        request_write[l] <= pool_req_write[l];
        request_addr[l] <= {pool_req_page[l*4 +: 4], pool_req_word[l*6+BANK_BITS +: 4]};
        request_wdata[l] <= pool_req_wdata[l*WORD_BITS +: WORD_BITS];
      end
    end
  end

  // Bank arbitration
  logic [LANES-1:0] bank_request [POOL_BANKS];
  logic [LANES-1:0] above_last [POOL_BANKS];
  logic [LANES-1:0] masked [POOL_BANKS];
  logic [LANES-1:0] candidates [POOL_BANKS];
  logic [LANES-1:0] bank_grant [POOL_BANKS];

  always_comb begin
    for (int b = 0; b < POOL_BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        bank_request[b][l] = request_valid[l] && request_bank[l][b];
      end
      masked[b] = bank_request[b] & above_last[b];
      candidates[b] = (|masked[b]) ? masked[b] : bank_request[b];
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
      for (int l = 0; l < LANES; l++) begin
        if (bank_grant[b][l]) begin
          command_write[b] <= request_write[l];
          command_lane[b] <= LANE_BITS'(l);
          command_addr[b] <= request_addr[l];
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

  // Access in the SRAM
  logic [POOL_BANKS-1:0] access_valid;
  logic [POOL_BANKS-1:0] access_read;
  logic [LANE_BITS-1:0]  access_lane [POOL_BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= '0;
    end else begin
      access_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < POOL_BANKS; b++) begin
      access_read[b] <= !command_write[b];
      access_lane[b] <= command_lane[b];
    end
  end

  // Lane responses. The read data goes from the SRAM straight into the
  // response register, with a select that comes from flops.
  logic [LANES-1:0] response_hit [POOL_BANKS];

  always_comb begin
    for (int b = 0; b < POOL_BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        response_hit[b][l] = access_valid[b] && access_lane[b] == LANE_BITS'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_resp_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        pool_resp_valid[l] <= response_hit[0][l] | response_hit[1][l] | response_hit[2][l] | response_hit[3][l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < POOL_BANKS; b++) begin
        if (response_hit[b][l] && access_read[b]) begin
          pool_resp_rdata[l*WORD_BITS +: WORD_BITS] <= bank_rdata[b];
        end
      end
    end
  end

endmodule
