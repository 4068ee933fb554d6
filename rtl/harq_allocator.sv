// Page allocator. The five free lists (one per lane, one for the pool) are
// linked through the link table, and each list keeps its head and count in
// flops. Page requests, frees, lane link accesses and chain walks wait in one
// register per source. A round-robin arbiter picks one of them a cycle into
// an issue register, which drives the single-ported table in the next cycle.
// After reset we rebuild the lists by writing entry p with p + 1, then raise
// init_done.
module harq_allocator
  import harq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  output logic                          init_done,

  // Page allocation
  input  logic [LANES-1:0]              page_req_valid,
  output logic [LANES-1:0]              page_req_ready,
  input  logic [LANES-1:0]              page_req_pool,
  output logic [LANES-1:0]              page_grant_valid,
  output logic [LANES-1:0]              page_grant_none,
  output logic [LANES*PAGE_ID_BITS-1:0] page_grant_page,
  output logic [LANES-1:0]              page_own_avail,

  // Page free
  input  logic [LANES-1:0]              page_free_valid,
  output logic [LANES-1:0]              page_free_ready,
  input  logic [LANES*PAGE_ID_BITS-1:0] page_free_page,

  // Link table
  input  logic [LANES-1:0]              page_link_valid,
  output logic [LANES-1:0]              page_link_ready,
  input  logic [LANES-1:0]              page_link_write,
  input  logic [LANES*PAGE_ID_BITS-1:0] page_link_page,
  input  logic [LANES*PAGE_ID_BITS-1:0] page_link_next,
  output logic [LANES-1:0]              page_link_resp_valid,
  output logic [LANES*PAGE_ID_BITS-1:0] page_link_resp_next,

  output logic                          page_pool_avail,

  // Chain walks
  input  logic                          walk_valid,
  output logic                          walk_ready,
  input  logic [PAGE_ID_BITS-1:0]       walk_head,
  input  logic [5:0]                    walk_pages,
  input  logic [ID_BITS-1:0]            walk_id,
  output logic                          walk_done,
  output logic [ID_BITS-1:0]            walk_done_id,

  output logic [POOL_COUNT_BITS-1:0]    pool_free_count
);

  localparam int LISTS = LANES + 1;
  localparam int POOL_LIST = LANES;
  localparam int LIST_BITS = $clog2(LISTS);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int COUNT_BITS = $clog2(LANE_PAGES + 1);

  // Arbiter slots: page request, link access and free of each lane, then the walk
  localparam int SLOTS = 3 * LANES + 1;
  localparam int LINK_SLOT = LANES;
  localparam int FREE_SLOT = 2 * LANES;
  localparam int WALK_SLOT = 3 * LANES;

  localparam int WALK_DEPTH = 4;
  localparam int WALK_PTR_BITS = $clog2(WALK_DEPTH) + 1;

  function automatic logic [LIST_BITS-1:0] owner_list(input logic [PAGE_ID_BITS-1:0] page);
    if (page[PAGE_ID_BITS-1]) begin
      return LIST_BITS'(POOL_LIST);
    end
    return LIST_BITS'(page[PAGE_ID_BITS-2 -: 2]);
  endfunction

  // Link table
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;
  logic [PAGE_ID_BITS-1:0] table_next;

  assign table_next = table_rdata[PAGE_ID_BITS-1:0];

  // List rebuild after reset
  logic [PAGE_ID_BITS-1:0] init_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_page <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_page <= init_page + 1'b1;
      if (init_page == PAGE_ID_BITS'(PAGES - 1)) begin
        init_done <= 1'b1;
      end
    end
  end

  // Source registers
  logic                    running;
  logic [LANES-1:0]        req_pending;
  logic [LANES-1:0]        req_pool;
  logic [LANES-1:0]        free_pending;
  logic [PAGE_ID_BITS-1:0] free_page [LANES];
  logic [LANES-1:0]        link_pending;
  logic [LANES-1:0]        link_write;
  logic [PAGE_ID_BITS-1:0] link_page [LANES];
  logic [PAGE_ID_BITS-1:0] link_next [LANES];
  logic [SLOTS-1:0]        grant;

  assign running = rst_n && init_done;
  assign page_req_ready = {LANES{running}} & ~req_pending;
  assign page_free_ready = {LANES{running}} & ~free_pending;
  assign page_link_ready = {LANES{running}} & ~link_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_pending <= '0;
      free_pending <= '0;
      link_pending <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (page_req_valid[l] && page_req_ready[l]) begin
          req_pending[l] <= 1'b1;
        end else if (grant[l]) begin
          req_pending[l] <= 1'b0;
        end

        if (page_link_valid[l] && page_link_ready[l]) begin
          link_pending[l] <= 1'b1;
        end else if (grant[LINK_SLOT+l]) begin
          link_pending[l] <= 1'b0;
        end

        if (page_free_valid[l] && page_free_ready[l]) begin
          free_pending[l] <= 1'b1;
        end else if (grant[FREE_SLOT+l]) begin
          free_pending[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (page_req_valid[l] && page_req_ready[l]) begin
        req_pool[l] <= page_req_pool[l];
      end
      if (page_link_valid[l] && page_link_ready[l]) begin
        link_write[l] <= page_link_write[l];
        link_page[l] <= page_link_page[l*PAGE_ID_BITS +: PAGE_ID_BITS];
        link_next[l] <= page_link_next[l*PAGE_ID_BITS +: PAGE_ID_BITS];
      end
      if (page_free_valid[l] && page_free_ready[l]) begin
        free_page[l] <= page_free_page[l*PAGE_ID_BITS +: PAGE_ID_BITS];
      end
    end
  end

  // Walk queue
  logic [PAGE_ID_BITS-1:0]  queue_head [WALK_DEPTH];
  logic [5:0]               queue_pages [WALK_DEPTH];
  logic [ID_BITS-1:0]       queue_id [WALK_DEPTH];
  logic [WALK_PTR_BITS-1:0] queue_write;
  logic [WALK_PTR_BITS-1:0] queue_read;
  logic                     queue_empty;
  logic                     queue_full;
  logic                     walk_start;

  assign queue_empty = queue_write == queue_read;
  assign queue_full = queue_write == {~queue_read[WALK_PTR_BITS-1], queue_read[WALK_PTR_BITS-2:0]};
  assign walk_ready = running && !queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (walk_valid && walk_ready) begin
        queue_write <= queue_write + 1'b1;
      end
      if (walk_start) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_valid && walk_ready) begin
      queue_head[queue_write[WALK_PTR_BITS-2:0]] <= walk_head;
      queue_pages[queue_write[WALK_PTR_BITS-2:0]] <= walk_pages;
      queue_id[queue_write[WALK_PTR_BITS-2:0]] <= walk_id;
    end
  end

  // Walk engine. Each page takes a read of its entry for the next page and
  // a write that pushes it onto its owner's list, in that order. The last
  // page needs no read, and a walk of no pages only reports done.
  logic                    walk_busy;
  logic [PAGE_ID_BITS-1:0] walk_page;
  logic [5:0]              walk_left;
  logic [ID_BITS-1:0]      walk_current_id;
  logic                    walk_need_read;
  logic                    walk_need_write;
  logic                    walk_have_next;
  logic [PAGE_ID_BITS-1:0] walk_next;
  logic                    walk_request;
  logic                    walk_advance;
  logic                    last_walk_read;

  assign walk_start = !walk_busy && !queue_empty;
  assign walk_request = walk_busy && (walk_need_read || walk_need_write || walk_left == '0);

  // The next page can arrive from the table in the cycle we move on
  assign walk_advance = walk_busy && walk_left > 6'd1 && !walk_need_read
                     && (!walk_need_write || grant[WALK_SLOT])
                     && (walk_have_next || last_walk_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
    end else if (walk_start) begin
      walk_busy <= 1'b1;
    end else if (grant[WALK_SLOT] && walk_left <= 6'd1 && !walk_need_read) begin
      walk_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_page <= queue_head[queue_read[WALK_PTR_BITS-2:0]];
      walk_left <= queue_pages[queue_read[WALK_PTR_BITS-2:0]];
      walk_current_id <= queue_id[queue_read[WALK_PTR_BITS-2:0]];
      walk_need_read <= queue_pages[queue_read[WALK_PTR_BITS-2:0]] > 6'd1;
      walk_need_write <= queue_pages[queue_read[WALK_PTR_BITS-2:0]] != '0;
      walk_have_next <= 1'b0;
    end else begin
      if (grant[WALK_SLOT]) begin
        if (walk_need_read) begin
          walk_need_read <= 1'b0;
        end else begin
          walk_need_write <= 1'b0;
        end
      end
      if (last_walk_read) begin
        walk_have_next <= 1'b1;
        walk_next <= table_next;
      end
      if (walk_advance) begin
        walk_page <= last_walk_read ? table_next : walk_next;
        walk_left <= walk_left - 1'b1;
        walk_need_read <= walk_left > 6'd2;
        walk_need_write <= 1'b1;
        walk_have_next <= 1'b0;
      end
    end
  end

  // Free lists
  logic [PAGE_ID_BITS-1:0] head [LISTS];
  logic [COUNT_BITS-1:0]   count [LISTS];

  // Round-robin choice
  logic [SLOTS-1:0]     request;
  logic [LIST_BITS-1:0] req_list [LANES];
  logic [LIST_BITS-1:0] free_list [LANES];
  logic [LANES-1:0]     req_empty;
  logic [SLOTS-1:0]     above_last;
  logic [SLOTS-1:0]     masked;
  logic [SLOTS-1:0]     candidates;
  logic [SLOTS-1:0]     above_grant;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      req_list[l] = req_pool[l] ? LIST_BITS'(POOL_LIST) : LIST_BITS'(l);
      free_list[l] = owner_list(free_page[l]);
      req_empty[l] = count[req_list[l]] == '0;
    end
    request = {walk_request, free_pending, link_pending, req_pending};
  end

  assign masked = request & above_last;
  assign candidates = (|masked) ? masked : request;

  // Lowest candidate wins. Prefix ORs rather than a subtraction keep the
  // choice a tree of gates instead of a carry chain.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      grant[s] = candidates[s] && (candidates & ((SLOTS'(1) << s) - 1'b1)) == '0;
      above_grant[s] = (grant & ((SLOTS'(1) << s) - 1'b1)) != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (|request) begin
      above_last <= above_grant;
    end
  end

  // Chosen operation
  logic                    choose_pop;
  logic                    choose_none;
  logic                    choose_push;
  logic                    choose_link_read;
  logic                    choose_link_write;
  logic                    choose_walk_read;
  logic                    choose_walk_done;
  logic [LANE_BITS-1:0]    choose_lane;
  logic [LIST_BITS-1:0]    choose_list;
  logic [PAGE_ID_BITS-1:0] choose_page;
  logic [PAGE_ID_BITS-1:0] choose_next;
  logic                    walk_write_chosen;

  always_comb begin
    choose_pop = 1'b0;
    choose_none = 1'b0;
    choose_push = 1'b0;
    choose_link_read = 1'b0;
    choose_link_write = 1'b0;
    choose_lane = '0;
    choose_list = '0;
    choose_page = '0;
    choose_next = '0;
    for (int l = 0; l < LANES; l++) begin
      choose_pop = choose_pop | (grant[l] & !req_empty[l]);
      choose_none = choose_none | (grant[l] & req_empty[l]);
      choose_push = choose_push | grant[FREE_SLOT+l];
      choose_link_read = choose_link_read | (grant[LINK_SLOT+l] & !link_write[l]);
      choose_link_write = choose_link_write | (grant[LINK_SLOT+l] & link_write[l]);
      choose_lane = choose_lane | ({LANE_BITS{grant[l] | grant[LINK_SLOT+l]}} & LANE_BITS'(l));
      choose_list = choose_list | ({LIST_BITS{grant[l]}} & req_list[l]);
      choose_list = choose_list | ({LIST_BITS{grant[FREE_SLOT+l]}} & free_list[l]);
      choose_page = choose_page | ({PAGE_ID_BITS{grant[LINK_SLOT+l]}} & link_page[l]);
      choose_page = choose_page | ({PAGE_ID_BITS{grant[FREE_SLOT+l]}} & free_page[l]);
      choose_next = choose_next | ({PAGE_ID_BITS{grant[LINK_SLOT+l]}} & link_next[l]);
    end

    walk_write_chosen = grant[WALK_SLOT] && !walk_need_read && walk_need_write;
    choose_walk_read = grant[WALK_SLOT] && walk_need_read;
    choose_walk_done = grant[WALK_SLOT] && !walk_need_read && walk_left <= 6'd1;
    choose_push = choose_push | walk_write_chosen;
    choose_list = choose_list | ({LIST_BITS{grant[WALK_SLOT]}} & owner_list(walk_page));
    choose_page = choose_page | ({PAGE_ID_BITS{grant[WALK_SLOT]}} & walk_page);
  end

  // Counts follow the choice, so an empty list is seen at once
  logic [LISTS-1:0] list_push;
  logic [LISTS-1:0] list_pop;
  logic [LISTS-1:0] list_avail;

  always_comb begin
    for (int i = 0; i < LISTS; i++) begin
      list_push[i] = choose_push && choose_list == LIST_BITS'(i);
      list_pop[i] = choose_pop && choose_list == LIST_BITS'(i);
      list_avail[i] = list_push[i] || (count[i] != '0 && !(list_pop[i] && count[i] == COUNT_BITS'(1)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LISTS; i++) begin
        count[i] <= (i == POOL_LIST) ? COUNT_BITS'(POOL_PAGES) : COUNT_BITS'(LANE_PAGES);
      end
      page_own_avail <= '0;
      page_pool_avail <= 1'b0;
    end else begin
      for (int i = 0; i < LISTS; i++) begin
        if (list_push[i]) begin
          count[i] <= count[i] + 1'b1;
        end else if (list_pop[i]) begin
          count[i] <= count[i] - 1'b1;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        page_own_avail[l] <= init_done && list_avail[l];
      end
      page_pool_avail <= init_done && list_avail[POOL_LIST];
    end
  end

  assign pool_free_count = count[POOL_LIST][POOL_COUNT_BITS-1:0];

  // Issue register
  logic                    issue_pop;
  logic                    issue_none;
  logic                    issue_push;
  logic                    issue_link_read;
  logic                    issue_link_write;
  logic                    issue_walk_read;
  logic                    issue_walk_done;
  logic [LANE_BITS-1:0]    issue_lane;
  logic [LIST_BITS-1:0]    issue_list;
  logic [PAGE_ID_BITS-1:0] issue_page;
  logic [PAGE_ID_BITS-1:0] issue_next;
  logic [ID_BITS-1:0]      issue_walk_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pop <= 1'b0;
      issue_none <= 1'b0;
      issue_push <= 1'b0;
      issue_link_read <= 1'b0;
      issue_link_write <= 1'b0;
      issue_walk_read <= 1'b0;
      issue_walk_done <= 1'b0;
    end else begin
      issue_pop <= choose_pop;
      issue_none <= choose_none;
      issue_push <= choose_push;
      issue_link_read <= choose_link_read;
      issue_link_write <= choose_link_write;
      issue_walk_read <= choose_walk_read;
      issue_walk_done <= choose_walk_done;
    end
  end

  always_ff @(posedge clk) begin
    issue_lane <= choose_lane;
    issue_list <= choose_list;
    issue_page <= choose_page;
    issue_next <= choose_next;
    issue_walk_id <= walk_current_id;
  end

  // Table access. The head of a list popped in the previous access is still
  // on the table output, and we switch it in right at the table pins to keep
  // that path short.
  logic                    last_pop;
  logic                    last_link_read;
  logic                    last_link_write;
  logic [LANE_BITS-1:0]    last_lane;
  logic [LIST_BITS-1:0]    last_list;
  logic                    issue_popped;
  logic [PAGE_ID_BITS-1:0] issue_head;
  logic [PAGE_ID_BITS-1:0] current_head [LISTS];

  assign issue_popped = last_pop && last_list == issue_list;
  assign issue_head = head[issue_list];

  always_comb begin
    table_ce = !init_done || issue_pop || issue_push || issue_link_read || issue_link_write || issue_walk_read;
    table_we = !init_done || issue_push || issue_link_write;

    if (issue_pop && issue_popped) begin
      table_addr = table_next;
    end else if (issue_pop) begin
      table_addr = issue_head;
    end else if (init_done) begin
      table_addr = issue_page;
    end else begin
      table_addr = init_page;
    end

    if (issue_push && issue_popped) begin
      table_wdata = {24'd0, table_next};
    end else if (issue_push) begin
      table_wdata = {24'd0, issue_head};
    end else if (init_done) begin
      table_wdata = {24'd0, issue_next};
    end else begin
      table_wdata = {24'd0, init_page + 1'b1};
    end
  end

  harq_sram_256x32 u_link_table (
    .clk  (clk),
    .ce   (table_ce),
    .we   (table_we),
    .addr (table_addr),
    .wdata(table_wdata),
    .rdata(table_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pop <= 1'b0;
      last_link_read <= 1'b0;
      last_link_write <= 1'b0;
      last_walk_read <= 1'b0;
      walk_done <= 1'b0;
    end else begin
      last_pop <= issue_pop;
      last_link_read <= issue_link_read;
      last_link_write <= issue_link_write;
      last_walk_read <= issue_walk_read;
      walk_done <= issue_walk_done;
    end
  end

  always_ff @(posedge clk) begin
    last_lane <= issue_lane;
    last_list <= issue_list;
    if (issue_walk_done) begin
      walk_done_id <= issue_walk_id;
    end
  end

  // Heads
  always_comb begin
    for (int i = 0; i < LISTS; i++) begin
      current_head[i] = (last_pop && last_list == LIST_BITS'(i)) ? table_next : head[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LISTS; i++) begin
        head[i] <= PAGE_ID_BITS'(i * LANE_PAGES);
      end
    end else begin
      for (int i = 0; i < LISTS; i++) begin
        if (issue_push && issue_list == LIST_BITS'(i)) begin
          head[i] <= issue_page;
        end else begin
          head[i] <= current_head[i];
        end
      end
    end
  end

  // Lane responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_grant_valid <= '0;
      page_link_resp_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        page_grant_valid[l] <= (issue_pop || issue_none) && issue_lane == LANE_BITS'(l);
        page_link_resp_valid[l] <= (last_link_read || last_link_write) && last_lane == LANE_BITS'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if ((issue_pop || issue_none) && issue_lane == LANE_BITS'(l)) begin
        page_grant_none[l] <= issue_none;
        page_grant_page[l*PAGE_ID_BITS +: PAGE_ID_BITS] <= current_head[issue_list];
      end
      if (last_link_read && last_lane == LANE_BITS'(l)) begin
        page_link_resp_next[l*PAGE_ID_BITS +: PAGE_ID_BITS] <= table_next;
      end
    end
  end

endmodule
