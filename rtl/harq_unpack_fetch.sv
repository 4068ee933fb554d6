// Old page chain walk, word reads, link reads and page frees
//
// Words are read in stream order, one a cycle, as long as the window queue
// and the reads in flight leave room for their data. No page past the last
// one of the stream, known from the stored length at the start, is entered,
// because the link of the last page of a chain points to no page of this
// codeblock. Pages are freed in chain
// order as their last word leaves the queue. Once the last word of the stream
// is in, the reads still in flight are dropped on return, so the next
// codeblock can start at once.
module harq_unpack_fetch
  import harq_pkg::*;
#(
  parameter int STORE_WORDS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Codeblock start
  input  logic                     start,
  input  logic [PAGE_ID_BITS-1:0]  start_head,
  input  logic [STREAM_BITS-1:0]   start_length,

  // Word reads
  output logic                     rd_valid,
  input  logic                     rd_ready,
  output logic [PAGE_ID_BITS-1:0]  rd_page,
  output logic [5:0]               rd_word,
  input  logic                     rd_resp_valid,
  input  logic [WORD_BITS-1:0]     rd_resp_data,

  // Link reads
  output logic                     link_valid,
  input  logic                     link_ready,
  output logic [PAGE_ID_BITS-1:0]  link_page,
  input  logic                     link_resp_valid,
  input  logic [PAGE_ID_BITS-1:0]  link_resp_next,

  // Page frees
  output logic                     free_valid,
  input  logic                     free_ready,
  output logic [PAGE_ID_BITS-1:0]  free_page,

  // Window
  output logic                     word_valid,
  output logic [WORD_BITS-1:0]     word_data,
  input  logic                     word_free,
  input  logic                     end_known,
  input  logic [11:0]              end_word,
  input  logic                     page_done,
  input  logic                     done
);

  localparam int QUEUE_PAGES = 4;

  logic                    active;
  logic [PAGE_ID_BITS-1:0] page;
  logic                    page_known;
  logic [5:0]              page_index;
  logic [5:0]              last_page;
  logic [5:0]              word_index;
  logic [PAGE_ID_BITS-1:0] next_page;
  logic                    next_known;

  logic [4:0]              in_flight;
  logic [4:0]              in_flight_next;
  logic [4:0]              drop;
  logic [4:0]              credit;
  logic                    room;
  logic                    in_stream;
  logic                    issue;
  logic                    accept;
  logic                    page_enter;

  logic                    link_waiting;
  logic [1:0]              link_drop;
  logic                    link_live;
  logic                    link_waiting_next;

  logic [PAGE_ID_BITS-1:0] queue [QUEUE_PAGES];
  logic [1:0]              queue_read;
  logic [1:0]              queue_write;
  logic [2:0]              queue_count;
  logic [2:0]              queue_count_next;
  logic [2:0]              free_count;
  logic                    queue_space;
  logic                    free_pop;
  logic                    word_free_q;
  logic                    page_done_q;

  // Read issue
  assign room = credit != 5'd0 || word_free_q;
  assign in_stream = !end_known || {page_index, word_index} <= end_word;
  assign queue_space = queue_count != 3'(QUEUE_PAGES);
  assign issue = page_known && page_index <= last_page && in_stream && room
                 && (word_index != 6'd0 || queue_space);

  // The head page read goes out in the start cycle to save a cycle of latency
  assign rd_valid = active ? issue : start && queue_space;
  assign rd_page = active ? page : start_head;
  assign rd_word = active ? word_index : 6'd0;
  assign accept = rd_valid && rd_ready;
  assign page_enter = accept && rd_word == 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      page <= start_head;
      page_known <= 1'b1;
      page_index <= '0;
      last_page <= 6'((start_length - STREAM_BITS'(1)) >> 12);
      word_index <= 6'(accept);
      next_known <= 1'b0;
    end else begin
      if (accept) begin
        word_index <= word_index + 6'd1;
      end
      if (accept && word_index == 6'd63) begin
        page_index <= page_index + 6'd1;
        page <= next_page;
        page_known <= next_known;
        next_known <= 1'b0;
      end else if (!page_known && next_known) begin
        page <= next_page;
        page_known <= 1'b1;
        next_known <= 1'b0;
      end
      if (link_resp_valid && link_live && active) begin
        next_page <= link_resp_next;
        next_known <= 1'b1;
      end
    end
  end

  // Words the window can still take. A read takes one until its word leaves
  // the window, and a finished codeblock gives them all back. Words and pages
  // that leave the window are registered before they are counted, because
  // they depend on every decoder. The registered one is added to the room and
  // to the free test, so that reads and frees go out in the same cycles as
  // without the register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_free_q <= 1'b0;
      page_done_q <= 1'b0;
    end else begin
      word_free_q <= word_free && !done;
      page_done_q <= page_done && !done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 5'(STORE_WORDS);
    end else if (done) begin
      credit <= 5'(STORE_WORDS);
    end else begin
      credit <= credit - 5'(accept) + 5'(word_free_q);
    end
  end

  // Reads in flight, and those left over from a finished codeblock
  assign in_flight_next = in_flight + 5'(accept) - 5'(rd_resp_valid);
  assign word_valid = rd_resp_valid && drop == 5'd0;
  assign word_data = rd_resp_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      drop <= '0;
    end else begin
      in_flight <= in_flight_next;
      if (done) begin
        drop <= in_flight_next;
      end else if (rd_resp_valid && drop != 5'd0) begin
        drop <= drop - 5'd1;
      end
    end
  end

  // Link read of each page as it is entered
  assign link_live = link_drop == 2'd0;
  assign link_waiting_next = (link_waiting && !(link_resp_valid && link_live)) || (link_valid && link_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_waiting <= 1'b0;
      link_drop <= '0;
    end else begin
      if (page_enter) begin
        link_valid <= 1'b1;
        link_page <= rd_page;
      end else if (done || link_ready) begin
        link_valid <= 1'b0;
      end

      if (done) begin
        link_waiting <= 1'b0;
        link_drop <= link_drop - 2'(link_resp_valid && !link_live) + 2'(link_waiting_next);
      end else begin
        link_waiting <= link_waiting_next;
        link_drop <= link_drop - 2'(link_resp_valid && !link_live);
      end
    end
  end

  // Pages of the chain in order, freed from the head
  assign free_valid = free_count != 3'd0 || page_done_q;
  assign free_page = queue[queue_read];
  assign free_pop = free_valid && free_ready;
  assign queue_count_next = queue_count + 3'(page_enter) - 3'(free_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      free_count <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (page_enter) begin
        queue_write <= queue_write + 2'd1;
      end
      if (free_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (done) begin
        free_count <= queue_count_next;
      end else begin
        free_count <= free_count + 3'(page_done_q) - 3'(free_pop);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (page_enter) begin
      queue[queue_write] <= rd_page;
    end
  end

endmodule
