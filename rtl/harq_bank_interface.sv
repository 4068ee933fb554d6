// Bank interface.
// The eight lane banks serve unpacker reads first. A read request is
// registered on arrival, and every bank pin is driven from a flop near its
// bank, so a bank read returns its word three edges after the request is
// taken. Packer words wait in a short write queue and go to their bank in any
// cycle that the bank is not being read, or to the pool write port. Reads of
// pool pages have a pool port of their own, so a lane whose old and new
// copies both lie in the pool streams both at full rate. A bank read waits
// until every earlier pool read has returned, so that read data reaches the
// unpacker in request order. The link and free ports are shared between
// unpacker and packer, unpacker first.
module harq_bank_interface
  import harq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Unpacker reads
  input  logic                     unpack_rd_valid,
  output logic                     unpack_rd_ready,
  input  logic [PAGE_ID_BITS-1:0]  unpack_rd_page,
  input  logic [5:0]               unpack_rd_word,
  output logic                     unpack_rd_resp_valid,
  output logic [WORD_BITS-1:0]     unpack_rd_resp_data,

  // Unpacker link reads and frees
  input  logic                     unpack_link_valid,
  output logic                     unpack_link_ready,
  input  logic [PAGE_ID_BITS-1:0]  unpack_link_page,
  output logic                     unpack_link_resp_valid,
  output logic [PAGE_ID_BITS-1:0]  unpack_link_resp_next,
  input  logic                     unpack_free_valid,
  output logic                     unpack_free_ready,
  input  logic [PAGE_ID_BITS-1:0]  unpack_free_page,

  // Packer words
  output logic                     pack_word_room,
  input  logic                     pack_word0_valid,
  input  logic                     pack_word1_valid,
  input  logic [WORD_BITS-1:0]     pack_word0_data,
  input  logic [WORD_BITS-1:0]     pack_word1_data,
  input  logic [PAGE_ID_BITS-1:0]  pack_word0_page,
  input  logic [PAGE_ID_BITS-1:0]  pack_word1_page,
  input  logic [5:0]               pack_word0_index,
  input  logic [5:0]               pack_word1_index,
  input  logic                     pack_word_gen,

  // Packer link writes and frees
  input  logic                     pack_link_valid,
  output logic                     pack_link_ready,
  input  logic [PAGE_ID_BITS-1:0]  pack_link_page,
  input  logic [PAGE_ID_BITS-1:0]  pack_link_next,
  input  logic                     pack_link_gen,
  input  logic                     pack_free_valid,
  output logic                     pack_free_ready,
  input  logic [PAGE_ID_BITS-1:0]  pack_free_page,

  // Acknowledged packer writes
  output logic                     bank_done,
  output logic                     bank_done_gen,
  output logic                     pool_done,
  output logic                     pool_done_gen,
  output logic                     link_done,
  output logic                     link_done_gen,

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

  // Overflow pool, writes
  output logic                     pool_req_valid,
  input  logic                     pool_req_ready,
  output logic                     pool_req_write,
  output logic [3:0]               pool_req_page,
  output logic [5:0]               pool_req_word,
  output logic [WORD_BITS-1:0]     pool_req_wdata,
  input  logic                     pool_req_done,

  // Overflow pool, reads
  output logic                     pool_rd_valid,
  input  logic                     pool_rd_ready,
  output logic [3:0]               pool_rd_page,
  output logic [5:0]               pool_rd_word,
  input  logic                     pool_resp_valid,
  input  logic [WORD_BITS-1:0]     pool_resp_rdata
);

  localparam int QUEUE = 4;
  localparam int POOL_TRACK = 8;
  localparam int LINK_TRACK = 4;
  localparam int POOL_WRITE_BITS = 4 + 6 + WORD_BITS;
  localparam int LINK_REQUEST_BITS = 1 + 2 * PAGE_ID_BITS;

  // Write queue
  logic [WORD_BITS-1:0]    queue_data [QUEUE];
  logic [PAGE_ID_BITS-1:0] queue_page [QUEUE];
  logic [5:0]              queue_index [QUEUE];
  logic                    queue_gen [QUEUE];
  logic [1:0]              queue_wp;
  logic [1:0]              queue_rp;
  logic [2:0]              queue_count;
  logic                    queue_head_valid;
  logic [WORD_BITS-1:0]    head_data;
  logic [PAGE_ID_BITS-1:0] head_page;
  logic [5:0]              head_index;
  logic                    head_gen;
  logic                    head_pool;
  logic                    queue_pop;

  assign pack_word_room = queue_count <= 3'(QUEUE - 2);
  assign queue_head_valid = queue_count != 3'd0;
  assign head_data = queue_data[queue_rp];
  assign head_page = queue_page[queue_rp];
  assign head_index = queue_index[queue_rp];
  assign head_gen = queue_gen[queue_rp];
  assign head_pool = head_page[PAGE_ID_BITS-1];

  always_ff @(posedge clk) begin
    if (pack_word0_valid) begin
      queue_data[queue_wp] <= pack_word0_data;
      queue_page[queue_wp] <= pack_word0_page;
      queue_index[queue_wp] <= pack_word0_index;
      queue_gen[queue_wp] <= pack_word_gen;
    end
    if (pack_word1_valid) begin
      queue_data[queue_wp + 2'd1] <= pack_word1_data;
      queue_page[queue_wp + 2'd1] <= pack_word1_page;
      queue_index[queue_wp + 2'd1] <= pack_word1_index;
      queue_gen[queue_wp + 2'd1] <= pack_word_gen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wp <= '0;
      queue_rp <= '0;
      queue_count <= '0;
    end else begin
      queue_wp <= queue_wp + 2'(pack_word0_valid) + 2'(pack_word1_valid);
      if (queue_pop) begin
        queue_rp <= queue_rp + 2'd1;
      end
      queue_count <= queue_count + 3'(pack_word0_valid) + 3'(pack_word1_valid) - 3'(queue_pop);
    end
  end

  // Read requests
  // The unpacker's request is late in its cycle, so it is only registered
  // here, in the bank read register or in the pool read port's register. A
  // pool read must not overtake a bank read that waits for earlier pool
  // reads, so no read is taken while one waits.
  logic                    unpack_rd_pool;
  logic                    request_valid;
  logic                    request_ready;
  logic                    request_free;
  logic [4:0]              request_page;
  logic [5:0]              request_word;
  logic                    request_wait;
  logic                    pool_read_ready;
  logic                    read_to_pool;
  logic                    read_to_bank;
  logic [3:0]              pool_reads;

  assign unpack_rd_pool = unpack_rd_page[PAGE_ID_BITS-1];
  assign request_wait = request_valid && pool_reads != 4'd0;
  assign unpack_rd_ready = request_free && pool_read_ready && !request_wait;
  assign read_to_pool = unpack_rd_valid && unpack_rd_pool && unpack_rd_ready;

  harq_lane_skid #(
    .WIDTH(5 + 6)
  ) u_read_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (unpack_rd_valid && !unpack_rd_pool && unpack_rd_ready),
    .in_ready (request_free),
    .in_data  ({unpack_rd_page[4:0], unpack_rd_word}),
    .out_valid(request_valid),
    .out_ready(request_ready),
    .out_data ({request_page, request_word})
  );

  harq_lane_sender #(
    .WIDTH(4 + 6)
  ) u_pool_read (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (read_to_pool),
    .in_ready (pool_read_ready),
    .in_data  ({unpack_rd_page[3:0], unpack_rd_word}),
    .out_valid(pool_rd_valid),
    .out_ready(pool_rd_ready),
    .out_data ({pool_rd_page, pool_rd_word})
  );

  assign read_to_bank = request_valid && pool_reads == 4'd0;
  assign request_ready = pool_reads == 4'd0;

  // Pool writes
  logic pool_write_ready;
  logic write_to_pool;
  logic write_to_bank;

  assign write_to_pool = queue_head_valid && head_pool && pool_write_ready;
  assign write_to_bank = queue_head_valid && !head_pool && !(read_to_bank && request_word[2:0] == head_index[2:0]);
  assign queue_pop = write_to_pool || write_to_bank;

  harq_lane_sender #(
    .WIDTH(POOL_WRITE_BITS)
  ) u_pool_write (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (write_to_pool),
    .in_ready (pool_write_ready),
    .in_data  ({head_page[3:0], head_index, head_data}),
    .out_valid(pool_req_valid),
    .out_ready(pool_req_ready),
    .out_data ({pool_req_page, pool_req_word, pool_req_wdata})
  );

  assign pool_req_write = 1'b1;

  // Lane banks
  // Every SRAM pin comes from a flop of its own bank, or of its facing pair
  // for the write data, so that only a short wire is left in front of the
  // macro. The access itself takes place at the next edge.
  logic [WORD_BITS-1:0]                   bank_rdata [LANE_BANKS];
  logic [7:0]                             read_address;
  logic [7:0]                             write_address;
  logic [LANE_BANKS-1:0]                  read_hit;
  logic [LANE_BANKS-1:0]                  write_go;
  logic [LANE_BANKS/2-1:0][WORD_BITS-1:0] pair_wdata;

  assign read_address = {request_page[4:0], request_word[5:3]};
  assign write_address = {head_page[4:0], head_index[5:3]};

  for (genvar b = 0; b < LANE_BANKS; b++) begin : g_bank
    logic       ce_q;
    logic       we_q;
    logic [7:0] addr_q;

    assign read_hit[b] = read_to_bank && request_word[2:0] == 3'(b);
    assign write_go[b] = queue_head_valid && !head_pool && head_index[2:0] == 3'(b) && !read_hit[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
      end else begin
        ce_q <= read_hit[b] || write_go[b];
        we_q <= write_go[b];
      end
    end

    always_ff @(posedge clk) begin
      addr_q <= read_hit[b] ? read_address : write_address;
    end

    harq_sram_256x64 u_sram (
      .clk  (clk),
      .ce   (ce_q),
      .we   (we_q),
      .addr (addr_q),
      .wdata(pair_wdata[b/2]),
      .rdata(bank_rdata[b])
    );
  end

  // One write data register for each facing pair, as at most one word is
  // written a cycle
  always_ff @(posedge clk) begin
    for (int p = 0; p < LANE_BANKS / 2; p++) begin
      if (write_go[2*p] || write_go[2*p+1]) begin
        pair_wdata[p] <= head_data;
      end
    end
  end

  // Write acknowledgements, once the word is in its bank
  logic write_sent_q;
  logic write_sent_gen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sent_q <= 1'b0;
      bank_done <= 1'b0;
    end else begin
      write_sent_q <= write_to_bank;
      bank_done <= write_sent_q;
    end
  end

  always_ff @(posedge clk) begin
    write_sent_gen_q <= head_gen;
    bank_done_gen <= write_sent_gen_q;
  end

  // Pool write completions in request order
  logic                 pool_write_gen [POOL_TRACK];
  logic [2:0]           pool_write_wp;
  logic [2:0]           pool_write_rp;
  logic                 pool_read_done;

  assign pool_done_gen = pool_write_gen[pool_write_rp];

  always_ff @(posedge clk) begin
    if (write_to_pool) begin
      pool_write_gen[pool_write_wp] <= head_gen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_write_wp <= '0;
      pool_write_rp <= '0;
      pool_done <= 1'b0;
      pool_read_done <= 1'b0;
      pool_reads <= '0;
    end else begin
      if (write_to_pool) begin
        pool_write_wp <= pool_write_wp + 3'd1;
      end
      if (pool_done) begin
        pool_write_rp <= pool_write_rp + 3'd1;
      end
      pool_done <= pool_req_done;
      pool_read_done <= pool_resp_valid;
      pool_reads <= pool_reads + 4'(read_to_pool) - 4'(pool_read_done);
    end
  end

  // Read data to the unpacker, straight from flops
  // Pool data passes one select in front of the response register instead of
  // a register of its own, which saves a cycle on a pool head page.
  logic       read_sent_q;
  logic [2:0] read_bank_q;
  logic       read_done_q;
  logic [2:0] done_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sent_q <= 1'b0;
      read_done_q <= 1'b0;
      unpack_rd_resp_valid <= 1'b0;
    end else begin
      read_sent_q <= read_to_bank;
      read_done_q <= read_sent_q;
      unpack_rd_resp_valid <= read_done_q || pool_resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= request_word[2:0];
    done_bank_q <= read_bank_q;
    unpack_rd_resp_data <= read_done_q ? bank_rdata[done_bank_q] : pool_resp_rdata;
  end

  // Link table requests
  logic                         link_in_valid;
  logic                         link_in_ready;
  logic                         link_from_unpacker;
  logic [LINK_REQUEST_BITS-1:0] link_out_data;
  logic [2:0]                   link_count;
  logic                         link_resp_q;
  logic [PAGE_ID_BITS-1:0]      link_next_q;
  logic                         link_kind_read [LINK_TRACK];
  logic                         link_kind_gen [LINK_TRACK];
  logic [1:0]                   link_kind_wp;
  logic [1:0]                   link_kind_rp;

  assign unpack_link_ready = link_in_ready && link_count != 3'(LINK_TRACK);
  assign pack_link_ready = unpack_link_ready && !unpack_link_valid;
  assign link_from_unpacker = unpack_link_valid && unpack_link_ready;
  assign link_in_valid = link_from_unpacker || (pack_link_valid && pack_link_ready);

  harq_lane_sender #(
    .WIDTH(LINK_REQUEST_BITS)
  ) u_link_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (link_in_valid),
    .in_ready (link_in_ready),
    .in_data  ({!link_from_unpacker, link_from_unpacker ? unpack_link_page : pack_link_page, pack_link_next}),
    .out_valid(page_link_valid),
    .out_ready(page_link_ready),
    .out_data (link_out_data)
  );

  assign {page_link_write, page_link_page, page_link_next} = link_out_data;

  always_ff @(posedge clk) begin
    if (link_in_valid) begin
      link_kind_read[link_kind_wp] <= link_from_unpacker;
      link_kind_gen[link_kind_wp] <= pack_link_gen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_count <= '0;
      link_kind_wp <= '0;
      link_kind_rp <= '0;
      link_resp_q <= 1'b0;
    end else begin
      link_count <= link_count + 3'(link_in_valid) - 3'(link_resp_q);
      if (link_in_valid) begin
        link_kind_wp <= link_kind_wp + 2'd1;
      end
      if (link_resp_q) begin
        link_kind_rp <= link_kind_rp + 2'd1;
      end
      link_resp_q <= page_link_resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_next_q <= page_link_resp_next;
  end

  assign unpack_link_resp_valid = link_resp_q && link_kind_read[link_kind_rp];
  assign unpack_link_resp_next = link_next_q;
  assign link_done = link_resp_q && !link_kind_read[link_kind_rp];
  assign link_done_gen = link_kind_gen[link_kind_rp];

  // Page frees
  logic free_in_ready;

  assign unpack_free_ready = free_in_ready;
  assign pack_free_ready = free_in_ready && !unpack_free_valid;

  harq_lane_sender #(
    .WIDTH(PAGE_ID_BITS)
  ) u_free_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (unpack_free_valid || pack_free_valid),
    .in_ready (free_in_ready),
    .in_data  (unpack_free_valid ? unpack_free_page : pack_free_page),
    .out_valid(page_free_valid),
    .out_ready(page_free_ready),
    .out_data (page_free_page)
  );

endmodule
