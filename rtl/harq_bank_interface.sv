// Bank interface.
// The eight lane banks serve unpacker reads first. Packer words wait in a
// short write queue and go to their bank in any cycle that the bank is not
// being read, or to the pool port. Reads of pool pages share the pool port
// with pool writes, and a bank read waits until every earlier pool read has
// returned, so that read data reaches the unpacker in request order. The
// link and free ports are shared in the same way, unpacker first.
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

  // Overflow pool
  output logic                     pool_req_valid,
  input  logic                     pool_req_ready,
  output logic                     pool_req_write,
  output logic [3:0]               pool_req_page,
  output logic [5:0]               pool_req_word,
  output logic [WORD_BITS-1:0]     pool_req_wdata,
  input  logic                     pool_resp_valid,
  input  logic [WORD_BITS-1:0]     pool_resp_rdata
);

  localparam int QUEUE = 4;
  localparam int POOL_TRACK = 8;
  localparam int LINK_TRACK = 4;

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

  // Pool request stage
  logic                 pool_in_valid;
  logic                 pool_in_ready;
  logic [74:0]          pool_in_data;
  logic [74:0]          pool_out_data;
  logic                 read_to_pool;
  logic                 read_to_bank;
  logic                 write_to_pool;
  logic                 write_to_bank;
  logic [3:0]           pool_reads;
  logic                 read_is_pool;

  assign read_is_pool = unpack_rd_page[PAGE_ID_BITS-1];
  assign read_to_pool = unpack_rd_valid && read_is_pool && pool_in_ready;
  assign read_to_bank = unpack_rd_valid && !read_is_pool && pool_reads == 4'd0;
  assign unpack_rd_ready = read_is_pool ? pool_in_ready : (pool_reads == 4'd0);

  assign write_to_pool = queue_head_valid && head_pool && pool_in_ready && !(unpack_rd_valid && read_is_pool);
  assign write_to_bank = queue_head_valid && !head_pool && !(read_to_bank && unpack_rd_word[2:0] == head_index[2:0]);
  assign queue_pop = write_to_pool || write_to_bank;

  // Only the address follows the unpacker's late read request. A read
  // carries the queue head's data along, which the pool ignores.
  assign pool_in_valid = read_to_pool || write_to_pool;
  assign pool_in_data[74:64] = read_to_pool ? {1'b0, unpack_rd_page[3:0], unpack_rd_word} : {1'b1, head_page[3:0], head_index};
  assign pool_in_data[63:0] = head_data;

  harq_lane_skid #(
    .WIDTH(75)
  ) u_pool_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (pool_in_valid),
    .in_ready (pool_in_ready),
    .in_data  (pool_in_data),
    .out_valid(pool_req_valid),
    .out_ready(pool_req_ready),
    .out_data (pool_out_data)
  );

  assign pool_req_write = pool_out_data[74];
  assign pool_req_page = pool_out_data[73:70];
  assign pool_req_word = pool_out_data[69:64];
  assign pool_req_wdata = pool_out_data[63:0];

  // Lane banks
  logic [WORD_BITS-1:0] bank_rdata [LANE_BANKS];
  logic [7:0]           read_address;
  logic [7:0]           write_address;

  assign read_address = {unpack_rd_page[4:0], unpack_rd_word[5:3]};
  assign write_address = {head_page[4:0], head_index[5:3]};

  // A queued write to this bank goes ahead unless a read takes the bank
  for (genvar b = 0; b < LANE_BANKS; b++) begin : g_bank
    logic read_hit;
    logic write_wanted;

    assign read_hit = read_to_bank && unpack_rd_word[2:0] == 3'(b);
    assign write_wanted = queue_head_valid && !head_pool && head_index[2:0] == 3'(b);

    harq_sram_256x64 u_sram (
      .clk  (clk),
      .ce   (read_hit || write_wanted),
      .we   (write_wanted && !read_hit),
      .addr (read_hit ? read_address : write_address),
      .wdata(head_data),
      .rdata(bank_rdata[b])
    );
  end

  // The acknowledgement goes out a cycle late, because write_to_bank sits at
  // the end of the unpacker's read request path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_done <= 1'b0;
    end else begin
      bank_done <= write_to_bank;
    end
  end

  always_ff @(posedge clk) begin
    bank_done_gen <= head_gen;
  end

  // Read data
  logic                 bank_read_q;
  logic [2:0]           bank_select_q;
  logic                 bank_resp_q;
  logic [WORD_BITS-1:0] bank_data_q;
  logic                 pool_resp_q;
  logic [WORD_BITS-1:0] pool_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_q <= 1'b0;
      bank_resp_q <= 1'b0;
      pool_resp_q <= 1'b0;
    end else begin
      bank_read_q <= read_to_bank;
      bank_resp_q <= bank_read_q;
      pool_resp_q <= pool_resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_to_bank) begin
      bank_select_q <= unpack_rd_word[2:0];
    end
    if (bank_read_q) begin
      bank_data_q <= bank_rdata[bank_select_q];
    end
    if (pool_resp_valid) begin
      pool_data_q <= pool_resp_rdata;
    end
  end

  // Pool responses in request order
  logic                 pool_kind_read [POOL_TRACK];
  logic                 pool_kind_gen [POOL_TRACK];
  logic [2:0]           pool_kind_wp;
  logic [2:0]           pool_kind_rp;
  logic                 pool_read_back;

  assign pool_read_back = pool_resp_q && pool_kind_read[pool_kind_rp];
  assign pool_done = pool_resp_q && !pool_kind_read[pool_kind_rp];
  assign pool_done_gen = pool_kind_gen[pool_kind_rp];

  assign unpack_rd_resp_valid = bank_resp_q || pool_read_back;
  assign unpack_rd_resp_data = bank_resp_q ? bank_data_q : pool_data_q;

  always_ff @(posedge clk) begin
    if (pool_in_valid && pool_in_ready) begin
      pool_kind_read[pool_kind_wp] <= read_to_pool;
      pool_kind_gen[pool_kind_wp] <= head_gen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_kind_wp <= '0;
      pool_kind_rp <= '0;
      pool_reads <= '0;
    end else begin
      if (pool_in_valid && pool_in_ready) begin
        pool_kind_wp <= pool_kind_wp + 3'd1;
      end
      if (pool_resp_q) begin
        pool_kind_rp <= pool_kind_rp + 3'd1;
      end
      pool_reads <= pool_reads + 4'(read_to_pool) - 4'(pool_read_back);
    end
  end

  // Link table requests
  logic                 link_accept;
  logic                 link_from_unpacker;
  logic [2:0]           link_count;
  logic                 link_resp_q;
  logic [PAGE_ID_BITS-1:0] link_next_q;
  logic                 link_kind_read [LINK_TRACK];
  logic                 link_kind_gen [LINK_TRACK];
  logic [1:0]           link_kind_wp;
  logic [1:0]           link_kind_rp;

  assign unpack_link_ready = !page_link_valid && link_count != 3'(LINK_TRACK);
  assign pack_link_ready = unpack_link_ready && !unpack_link_valid;
  assign link_from_unpacker = unpack_link_valid && unpack_link_ready;
  assign link_accept = link_from_unpacker || (pack_link_valid && pack_link_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_link_valid <= 1'b0;
      link_count <= '0;
      link_kind_wp <= '0;
      link_kind_rp <= '0;
      link_resp_q <= 1'b0;
    end else begin
      if (link_accept) begin
        page_link_valid <= 1'b1;
      end else if (page_link_ready) begin
        page_link_valid <= 1'b0;
      end
      link_count <= link_count + 3'(link_accept) - 3'(link_resp_q);
      if (link_accept) begin
        link_kind_wp <= link_kind_wp + 2'd1;
      end
      if (link_resp_q) begin
        link_kind_rp <= link_kind_rp + 2'd1;
      end
      link_resp_q <= page_link_resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (link_accept) begin
      page_link_write <= !link_from_unpacker;
      page_link_page <= link_from_unpacker ? unpack_link_page : pack_link_page;
      page_link_next <= pack_link_next;
      link_kind_read[link_kind_wp] <= link_from_unpacker;
      link_kind_gen[link_kind_wp] <= pack_link_gen;
    end
    if (page_link_resp_valid) begin
      link_next_q <= page_link_resp_next;
    end
  end

  assign unpack_link_resp_valid = link_resp_q && link_kind_read[link_kind_rp];
  assign unpack_link_resp_next = link_next_q;
  assign link_done = link_resp_q && !link_kind_read[link_kind_rp];
  assign link_done_gen = link_kind_gen[link_kind_rp];

  // Page frees
  assign unpack_free_ready = !page_free_valid;
  assign pack_free_ready = !page_free_valid && !unpack_free_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_free_valid <= 1'b0;
    end else if (!page_free_valid) begin
      page_free_valid <= unpack_free_valid || pack_free_valid;
    end else if (page_free_ready) begin
      page_free_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!page_free_valid) begin
      page_free_page <= unpack_free_valid ? unpack_free_page : pack_free_page;
    end
  end

endmodule
