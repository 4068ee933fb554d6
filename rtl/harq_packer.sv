// Packer.
// The codewords of a beat are merged by prefix-sum offsets into one piece,
// led by the group header on beat 0, and the emitter places each piece at the
// stream bit pointer and sends out every full word, at most two a cycle.
// Pages come from spares taken in advance, and a crossing links the old page
// to the new one. The descriptor goes back once every word and link of the
// codeblock is acknowledged, and a generation bit lets the next codeblock
// start meanwhile.
module harq_packer
  import harq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Codewords from the encoder
  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic                         in_start,
  input  logic                         in_end,
  input  logic                         in_header_valid,
  input  logic [GROUP_HEADER_BITS-1:0] in_header,
  input  logic [BEAT_LLRS*MAX_CODEWORD_BITS-1:0] in_codeword,
  input  logic [BEAT_LLRS*4-1:0]       in_length,

  // Final A and N of each codeblock, in codeblock order
  input  logic                         final_valid,
  input  logic [ACC_BITS-1:0]          final_acc,
  input  logic [CNT_BITS-1:0]          final_cnt,

  // Codeblock header, pushed as it leaves the combiner
  input  logic                         info_valid,
  output logic                         info_room,
  input  logic [ID_BITS-1:0]           info_id,
  input  logic [GROUPS_BITS-1:0]       info_groups,
  input  logic [TX_BITS-1:0]           info_tx,

  // Words to the write queue
  input  logic                         word_room,
  output logic                         word0_valid,
  output logic                         word1_valid,
  output logic [WORD_BITS-1:0]         word0_data,
  output logic [WORD_BITS-1:0]         word1_data,
  output logic [PAGE_ID_BITS-1:0]      word0_page,
  output logic [PAGE_ID_BITS-1:0]      word1_page,
  output logic [5:0]                   word0_index,
  output logic [5:0]                   word1_index,
  output logic                         word_gen,

  // Link writes
  output logic                         link_valid,
  input  logic                         link_ready,
  output logic [PAGE_ID_BITS-1:0]      link_page,
  output logic [PAGE_ID_BITS-1:0]      link_next,
  output logic                         link_gen,

  // Pool spares given back
  output logic                         free_valid,
  input  logic                         free_ready,
  output logic [PAGE_ID_BITS-1:0]      free_page,

  // Acknowledged words and links
  input  logic                         bank_done,
  input  logic                         bank_done_gen,
  input  logic                         pool_done,
  input  logic                         pool_done_gen,
  input  logic                         link_done,
  input  logic                         link_done_gen,

  // Page allocation
  output logic                         page_req_valid,
  input  logic                         page_req_ready,
  output logic                         page_req_pool,
  input  logic                         page_grant_valid,
  input  logic                         page_grant_none,
  input  logic [PAGE_ID_BITS-1:0]      page_grant_page,
  input  logic                         page_own_avail,
  input  logic                         page_pool_avail,

  // Descriptor write-back
  output logic                         desc_wb_valid,
  input  logic                         desc_wb_ready,
  output logic [ID_BITS-1:0]           desc_wb_id,
  output logic [DESC_BITS-1:0]         desc_wb_word
);

  localparam int CW = MAX_CODEWORD_BITS;
  localparam int PIECE_BITS = GROUP_HEADER_BITS + BEAT_LLRS * CW;
  localparam int JOIN_BITS = WORD_BITS + PIECE_BITS;

  // Offsets by prefix sum
  logic                          p1_valid;
  logic                          p1_ready;
  logic                          p1_start;
  logic                          p1_end;
  logic                          p1_header_valid;
  logic [GROUP_HEADER_BITS-1:0]  p1_header;
  logic [BEAT_LLRS*CW-1:0]       p1_codeword;
  logic [BEAT_LLRS-1:0][6:0]     p1_offset;
  logic [6:0]                    p1_length;
  logic [6:0]                    offset [BEAT_LLRS];
  logic [6:0]                    total;

  always_comb begin
    logic [3:0] size [BEAT_LLRS];
    logic [4:0] pair [BEAT_LLRS/2];
    logic [5:0] half [2];
    logic [6:0] base;
    for (int i = 0; i < BEAT_LLRS; i++) begin
      size[i] = in_length[i*4 +: 4];
    end
    for (int i = 0; i < BEAT_LLRS / 2; i++) begin
      pair[i] = 5'(size[2*i]) + 5'(size[2*i+1]);
    end
    half[0] = 6'(pair[0]) + 6'(pair[1]);
    half[1] = 6'(pair[2]) + 6'(pair[3]);
    base = in_header_valid ? 7'(GROUP_HEADER_BITS) : 7'd0;
    offset[0] = base;
    offset[1] = base + 7'(size[0]);
    offset[2] = base + 7'(pair[0]);
    offset[3] = base + 7'(pair[0]) + 7'(size[2]);
    offset[4] = base + 7'(half[0]);
    offset[5] = base + 7'(half[0]) + 7'(size[4]);
    offset[6] = base + 7'(half[0]) + 7'(pair[2]);
    offset[7] = base + 7'(half[0]) + 7'(pair[2]) + 7'(size[6]);
    total = base + 7'(half[0]) + 7'(half[1]);
  end

  assign in_ready = p1_ready;

  always_ff @(posedge clk) begin
    if (p1_ready && in_valid) begin
      p1_start <= in_start;
      p1_end <= in_end;
      p1_header_valid <= in_header_valid;
      p1_header <= in_header;
      p1_codeword <= in_codeword;
      for (int i = 0; i < BEAT_LLRS; i++) begin
        p1_offset[i] <= offset[i];
      end
      p1_length <= total;
    end
  end

  // Merge into one piece
  logic                    p2_valid;
  logic                    p2_ready;
  logic                    p2_start;
  logic                    p2_end;
  logic [PIECE_BITS-1:0]   p2_piece;
  logic [6:0]              p2_length;
  logic [PIECE_BITS-1:0]   merged;

  always_comb begin
    merged = p1_header_valid ? PIECE_BITS'(p1_header) : '0;
    for (int i = 0; i < BEAT_LLRS; i++) begin
      merged = merged | (PIECE_BITS'(p1_codeword[i*CW +: CW]) << p1_offset[i]);
    end
  end

  assign p1_ready = !p1_valid || p2_ready;

  always_ff @(posedge clk) begin
    if (p2_ready && p1_valid) begin
      p2_start <= p1_start;
      p2_end <= p1_end;
      p2_piece <= merged;
      p2_length <= p1_length;
    end
  end

  // Emitter state
  logic [WORD_BITS-1:0]    acc_q;
  logic [5:0]              fill_q;
  logic [11:0]             word_q;
  logic [PAGE_ID_BITS-1:0] cur_page_q;
  logic [PAGE_ID_BITS-1:0] head_page_q;
  logic [5:0]              pages_q;
  logic                    overflow_q;
  logic                    proceed_q;
  logic                    flush_q;
  logic                    active_q;
  logic                    gen_q;

  // Spares and allocation state
  logic [PAGE_ID_BITS-1:0] spare [2];
  logic                    spare_rp;
  logic                    spare_wp;
  logic [1:0]              spare_count;
  logic                    spare_valid;
  logic [PAGE_ID_BITS-1:0] spare_page;
  logic                    spare_pool;
  logic                    spare_next_pool;
  logic                    grant_wait_q;
  logic                    request_pool_q;
  logic                    grant_valid_q;
  logic                    grant_none_q;
  logic [PAGE_ID_BITS-1:0] grant_page_q;
  logic                    own_avail_q;
  logic                    pool_avail_q;
  logic [2:0]              own_none_q;
  logic [2:0]              pool_none_q;
  logic                    own_usable;
  logic                    pool_usable;
  logic                    request_busy;

  assign spare_valid = spare_count != 2'd0;
  assign spare_page = spare[spare_rp];
  assign spare_pool = spare_page[PAGE_ID_BITS-1];
  assign spare_next_pool = spare[!spare_rp][PAGE_ID_BITS-1];
  assign own_usable = own_avail_q && own_none_q == 3'd0;
  assign pool_usable = pool_avail_q && pool_none_q == 3'd0;
  assign request_busy = grant_wait_q;

  // Step of the emitter
  logic                    busy_step;
  logic [JOIN_BITS-1:0]    joined;
  logic [7:0]              fill_total;
  logic [1:0]              words;
  logic [5:0]              index;
  logic                    need_now;
  logic                    need_soon;
  logic                    page_ready;
  logic                    page_stall;
  logic                    start_stall;
  logic                    step;
  logic                    consume;
  logic                    take;
  logic                    nothing_possible;
  logic                    bare_q;
  logic                    bare_now;
  logic                    drop_now;
  logic                    dropping;
  logic [1:0]              end_pending;

  assign busy_step = p2_valid || flush_q;
  assign joined = JOIN_BITS'(acc_q) | (JOIN_BITS'(p2_piece) << fill_q);
  assign fill_total = 8'(fill_q) + 8'(p2_length);
  assign words = flush_q ? {1'b0, fill_q != 6'd0} : fill_total[7:6];
  assign index = word_q[5:0];

  // A page is needed for a word at index 0, or for the second word after 63.
  // The stall looks only at the index, because the exact test sits behind an
  // adder. When no page can be had, the exact test decides a cycle later
  // between overflow and going on without a page.
  assign need_now = (words != 2'd0 && index == 6'd0) || (words == 2'd2 && index == 6'd63);
  assign need_soon = flush_q ? (fill_q != 6'd0 && index == 6'd0) : (index == 6'd0 || index == 6'd63);
  assign page_ready = spare_valid && (pages_q == 6'd0 ? !(spare_pool && !bare_q && (own_usable || (spare_count == 2'd2 && !spare_next_pool))) : !link_valid);
  assign page_stall = need_soon && !page_ready && !overflow_q && !proceed_q && !bare_now;
  assign start_stall = !flush_q && p2_start && end_pending[gen_q];
  assign step = busy_step && !page_stall && !start_stall && word_room;
  assign consume = step && !flush_q;
  assign take = step && need_now && !overflow_q && !bare_now;
  assign p2_ready = !p2_valid || consume;
  assign nothing_possible = !spare_valid && !request_busy && !own_avail_q && !pool_avail_q;

  // Without a spare after bare_q, the emitter does not stop at a need: the
  // step that needs the page starts the overflow and its words are dropped
  assign bare_now = bare_q && !spare_valid;
  assign drop_now = bare_now && need_now && !overflow_q;
  assign dropping = overflow_q || drop_now;

  // Words out
  assign word0_valid = step && words != 2'd0 && !dropping;
  assign word1_valid = step && words == 2'd2 && !dropping;
  assign word0_data = flush_q ? acc_q : joined[WORD_BITS-1:0];
  assign word1_data = joined[2*WORD_BITS-1:WORD_BITS];
  assign word0_page = (index == 6'd0) ? spare_page : cur_page_q;
  assign word1_page = (index == 6'd0 || index == 6'd63) ? spare_page : cur_page_q;
  assign word0_index = index;
  assign word1_index = index + 6'd1;
  assign word_gen = gen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      acc_q <= '0;
      fill_q <= '0;
      word_q <= '0;
      pages_q <= '0;
      overflow_q <= 1'b0;
      proceed_q <= 1'b0;
      flush_q <= 1'b0;
      active_q <= 1'b0;
      gen_q <= 1'b0;
    end else begin
      if (p1_ready) begin
        p1_valid <= in_valid;
      end
      if (p2_ready) begin
        p2_valid <= p1_valid;
      end

      proceed_q <= 1'b0;
      if (busy_step && page_stall && nothing_possible) begin
        if (need_now) begin
          overflow_q <= 1'b1;
        end else begin
          proceed_q <= 1'b1;
        end
      end

      if (step && drop_now) begin
        overflow_q <= 1'b1;
      end

      if (take) begin
        pages_q <= pages_q + 6'd1;
      end

      if (consume) begin
        case (words)
          2'd0: acc_q <= joined[WORD_BITS-1:0];
          2'd1: acc_q <= joined[2*WORD_BITS-1:WORD_BITS];
          default: acc_q <= WORD_BITS'(joined[JOIN_BITS-1:2*WORD_BITS]);
        endcase
        fill_q <= fill_total[5:0];
        word_q <= word_q + 12'(words);
        if (p2_start) begin
          active_q <= 1'b1;
        end
        if (p2_end) begin
          flush_q <= 1'b1;
        end
      end

      // Codeblock done: the next one starts on the other generation
      if (step && flush_q) begin
        flush_q <= 1'b0;
        active_q <= 1'b0;
        acc_q <= '0;
        fill_q <= '0;
        word_q <= '0;
        pages_q <= '0;
        overflow_q <= 1'b0;
        gen_q <= !gen_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cur_page_q <= spare_page;
      if (pages_q == 6'd0) begin
        head_page_q <= spare_page;
      end
    end
  end

  // Link of the old page to the new one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else if (take && pages_q != 6'd0) begin
      link_valid <= 1'b1;
    end else if (link_ready) begin
      link_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && pages_q != 6'd0) begin
      link_page <= cur_page_q;
      link_next <= spare_page;
      link_gen <= gen_q;
    end
  end

  // Allocation port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      own_avail_q <= 1'b0;
      pool_avail_q <= 1'b0;
    end else begin
      grant_valid_q <= page_grant_valid;
      own_avail_q <= page_own_avail;
      pool_avail_q <= page_pool_avail;
    end
  end

  always_ff @(posedge clk) begin
    grant_none_q <= page_grant_none;
    grant_page_q <= page_grant_page;
  end

  // Spares: own pages are fetched ahead, a pool page only half a page before
  // it is needed. A pool spare goes back once an own spare has come in behind
  // it, so that a crossing never finds the lane without a page while the own
  // page is on its way. With a header due behind a codeblock that may still
  // cross a page, a second pool page is asked for, because the head page is
  // needed a few cycles after that crossing and a pool grant takes longer.
  // A pool spare in either place goes back as soon as an own page is free.
  logic give_back;
  logic give_first;
  logic give_second;
  logic drop_tail;
  logic spare_push;
  logic spare_pop;
  logic ask_own;
  logic ask_pool;
  logic pool_wanted;
  logic [2:0] heads_due;
  logic       second_wanted;

  assign second_wanted = spare_count == 2'd1 && active_q && !overflow_q && heads_due != 3'd0;
  assign give_first = spare_count == 2'd2 && spare_pool && (!spare_next_pool || own_usable) && !take;
  assign give_second = spare_count == 2'd2 && !spare_pool && spare_next_pool && own_usable && !take;
  assign give_back = give_first || give_second;
  assign free_valid = give_back;
  assign free_page = give_first ? spare_page : spare[!spare_rp];
  assign spare_push = grant_valid_q && !grant_none_q;
  assign spare_pop = take || (give_first && free_ready);
  assign drop_tail = give_second && free_ready;
  assign pool_wanted = (!overflow_q && active_q && (index[5] || index == 6'd0)) || (p2_valid && p2_start) || heads_due != 3'd0;
  assign ask_own = !request_busy && spare_count != 2'd2 && own_usable;
  assign ask_pool = !request_busy && (!spare_valid || second_wanted) && !own_usable && pool_usable && pool_wanted;
  assign page_req_valid = ask_own || ask_pool;
  assign page_req_pool = ask_pool;

  always_ff @(posedge clk) begin
    if (spare_push) begin
      spare[spare_wp] <= grant_page_q;
    end
  end

  // A head page is wanted from the time the codeblock's header leaves the
  // combiner, also while the codeblock before is still being packed or
  // overflows, because its first piece comes through the encoder's group
  // buffer several cycles later and would otherwise wait for the grant.
  // Headers are counted, since a short codeblock's header can leave before
  // the one ahead has started.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      heads_due <= '0;
    end else begin
      heads_due <= heads_due + 3'(info_valid) - 3'(consume && p2_start);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_rp <= 1'b0;
      spare_wp <= 1'b0;
      spare_count <= '0;
      grant_wait_q <= 1'b0;
      request_pool_q <= 1'b0;
      own_none_q <= '0;
      pool_none_q <= '0;
    end else begin
      // No grant comes in while both places are full, so a push and the
      // drop of the second spare never meet
      if (spare_push || drop_tail) begin
        spare_wp <= !spare_wp;
      end
      if (spare_pop) begin
        spare_rp <= !spare_rp;
      end
      spare_count <= spare_count + 2'(spare_push) - 2'(spare_pop) - 2'(drop_tail);

      if (page_req_valid && page_req_ready) begin
        grant_wait_q <= 1'b1;
        request_pool_q <= ask_pool;
      end

      // A none grant holds off that list for a few cycles, until its
      // available flag has caught up
      if (own_none_q != 3'd0) begin
        own_none_q <= own_none_q - 3'd1;
      end
      if (pool_none_q != 3'd0) begin
        pool_none_q <= pool_none_q - 3'd1;
      end
      if (grant_valid_q) begin
        grant_wait_q <= 1'b0;
        if (grant_none_q && request_pool_q) begin
          pool_none_q <= 3'd7;
        end
        if (grant_none_q && !request_pool_q) begin
          own_none_q <= 3'd7;
        end
      end
    end
  end

  // Once the lane has no spare, no grant on its way and both lists empty
  // while a codeblock is being packed or due, the next need goes on without a
  // page, even if one comes back meanwhile. The grant of that page would come
  // too late for the beats that the port has already taken. A page that has
  // become a spare by the time of the need is still taken, a pool head page
  // included. The mark ends with its codeblock and is not set while the lane
  // is idle, so that a page freed before the next header is asked for then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bare_q <= 1'b0;
    end else if (take || (step && flush_q)) begin
      bare_q <= 1'b0;
    end else if (!spare_valid && !request_busy && !own_usable && !pool_usable &&
                 (active_q || busy_step || heads_due != 3'd0)) begin
      bare_q <= 1'b1;
    end
  end

  // Outstanding words and links per generation
  logic [6:0] outstanding [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding[0] <= '0;
      outstanding[1] <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        logic [6:0] count;
        count = outstanding[g];
        if (gen_q == 1'(g)) begin
          count = count + 7'(word0_valid) + 7'(word1_valid) + 7'(take && pages_q != 6'd0);
        end
        if (bank_done && bank_done_gen == 1'(g)) begin
          count = count - 7'd1;
        end
        if (pool_done && pool_done_gen == 1'(g)) begin
          count = count - 7'd1;
        end
        if (link_done && link_done_gen == 1'(g)) begin
          count = count - 7'd1;
        end
        outstanding[g] <= count;
      end
    end
  end

  // End of codeblock records
  logic [1:0][PAGE_ID_BITS-1:0] end_head;
  logic [1:0][STREAM_BITS-1:0]  end_bits;
  logic [1:0]                   end_stored;
  logic                         wb_gen_q;
  logic                         wb_load;
  logic [5:0]                   end_pages;

  assign end_pages = pages_q + 6'(take);

  always_ff @(posedge clk) begin
    if (step && flush_q) begin
      end_head[gen_q] <= (pages_q == 6'd0) ? spare_page : head_page_q;
      end_stored[gen_q] <= !dropping;
      if (dropping) begin
        end_bits[gen_q] <= {end_pages, 12'd0};
      end else begin
        end_bits[gen_q] <= {word_q, fill_q};
      end
    end
  end

  // Codeblock headers in order
  logic [3:0][ID_BITS-1:0]     info_id_q;
  logic [3:0][GROUPS_BITS-1:0] info_groups_q;
  logic [3:0][TX_BITS-1:0]     info_tx_q;
  logic [3:0][ACC_BITS-1:0]    info_acc_q;
  logic [3:0][CNT_BITS-1:0]    info_cnt_q;
  logic [1:0]                  info_wp;
  logic [1:0]                  final_wp;
  logic [1:0]                  info_rp;
  logic [2:0]                  info_count;

  assign info_room = !info_count[2];

  always_ff @(posedge clk) begin
    if (info_valid) begin
      info_id_q[info_wp] <= info_id;
      info_groups_q[info_wp] <= info_groups;
      info_tx_q[info_wp] <= info_tx;
    end
    if (final_valid) begin
      info_acc_q[final_wp] <= final_acc;
      info_cnt_q[final_wp] <= final_cnt;
    end
  end

  // Write-back, once the codeblock's writes are all acknowledged. The
  // acknowledgements of this cycle count already, which saves the cycle that
  // a retransmission of the same id waits for at the busy bit. No write of
  // that generation can start meanwhile, because a start waits on its
  // end_pending bit.
  logic [1:0] wb_acks;

  assign wb_acks = 2'(bank_done && bank_done_gen == wb_gen_q)
                 + 2'(pool_done && pool_done_gen == wb_gen_q)
                 + 2'(link_done && link_done_gen == wb_gen_q);
  assign desc_wb_valid = end_pending[wb_gen_q] && outstanding[wb_gen_q] == 7'(wb_acks);
  assign wb_load = desc_wb_valid && desc_wb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= '0;
      wb_gen_q <= 1'b0;
      info_wp <= '0;
      final_wp <= '0;
      info_rp <= '0;
      info_count <= '0;
    end else begin
      if (step && flush_q) begin
        end_pending[gen_q] <= 1'b1;
      end
      if (wb_load) begin
        end_pending[wb_gen_q] <= 1'b0;
        wb_gen_q <= !wb_gen_q;
      end
      if (info_valid) begin
        info_wp <= info_wp + 2'd1;
      end
      if (final_valid) begin
        final_wp <= final_wp + 2'd1;
      end
      if (wb_load) begin
        info_rp <= info_rp + 2'd1;
      end
      info_count <= info_count + 3'(info_valid) - 3'(wb_load);
    end
  end

  // The word is registered in the lane's output stage
  logic [TX_BITS-1:0] wb_tx;

  assign wb_tx = (info_tx_q[info_rp] == 3'd7) ? 3'd7 : info_tx_q[info_rp] + 3'd1;
  assign desc_wb_id = info_id_q[info_rp];

  always_comb begin
    desc_wb_word = '0;
    desc_wb_word[DESC_VALID_BIT] = end_stored[wb_gen_q];
    desc_wb_word[DESC_HEAD_LSB +: PAGE_ID_BITS] = end_head[wb_gen_q];
    desc_wb_word[DESC_STREAM_LSB +: STREAM_BITS] = end_bits[wb_gen_q];
    desc_wb_word[DESC_GROUPS_LSB +: GROUPS_BITS] = info_groups_q[info_rp];
    desc_wb_word[DESC_ACC_LSB +: ACC_BITS] = info_acc_q[info_rp];
    desc_wb_word[DESC_CNT_LSB +: CNT_BITS] = info_cnt_q[info_rp];
    desc_wb_word[DESC_TX_LSB +: TX_BITS] = wb_tx;
  end

endmodule
