// Eight-entry clock-crossing FIFO with Gray pointers and a held read.
// The read side fetches an entry ahead of committing it, so the writer sees
// a slot free only after the commit, and a rewind returns the fetch pointer
// to the last commit. Entries are flops, each on its own gated clock, and the
// entry at the write pointer is clocked in any cycle that may bring a write.
module harq_async_fifo #(
  parameter int WIDTH = 1
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             scan_en,

  // write_expected must be high in the cycle before any write
  input  logic             write_expected,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_fetch,
  input  logic             read_commit,
  input  logic             read_rewind
);

  localparam int DEPTH = 8;
  localparam int PTR_BITS = $clog2(DEPTH) + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Write pointer
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] write_gray_next;
  logic [PTR_BITS-1:0] full_gray;
  logic [PTR_BITS-1:0] commit_gray;
  logic [PTR_BITS-1:0] commit_gray_sync;
  logic                write_resync;
  logic                read_live_sync;
  logic                write_resync_next;
  logic                write_push;
  logic                write_armed;

  assign write_push = write_valid && write_ready;
  assign write_gray_next = to_gray(write_ptr + 1'b1);
  assign full_gray = {~commit_gray_sync[PTR_BITS-1:PTR_BITS-2], commit_gray_sync[PTR_BITS-3:0]};

  // After a reset of one side the other side's synchronized pointer can
  // still hold its old value for a few cycles. We treat the FIFO as full
  // (write side) or empty (read side) until that pointer reads the reset
  // value, so a short reset cannot move stale entries. A stale commit
  // pointer can equal the reset value, and with read_clk stopped the read
  // side takes its reset only when the clock runs again. The write side
  // therefore also waits for the read side's reset to rise. That reset comes
  // from a synchronizer that asserts at once and releases two read_clk edges
  // later, and by then every read pointer has been reset.
  assign write_resync_next = write_resync && !(read_live_sync && commit_gray_sync == write_gray);

  // write_ready is registered and computed for the pointer after this
  // cycle's push, so a push needs room for two words, and a commit frees its
  // entry a cycle later than with a combinational flag. In return the
  // writer's logic stays off the ready and the entry clock enables.
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
      write_resync <= 1'b1;
      write_ready <= 1'b0;
      write_armed <= 1'b0;
    end else begin
      if (write_push) begin
        write_ptr <= write_ptr + 1'b1;
        write_gray <= write_gray_next;
      end
      write_resync <= write_resync_next;
      write_ready <= !write_resync_next && (write_push ? write_gray_next != full_gray : write_gray != full_gray);
      write_armed <= write_expected;
    end
  end

  harq_sync #(
    .WIDTH(PTR_BITS)
  ) u_commit_sync (
    .clk     (write_clk),
    .async_in(commit_gray),
    .sync_out(commit_gray_sync)
  );

  harq_sync #(
    .WIDTH(1)
  ) u_live_sync (
    .clk     (write_clk),
    .async_in(read_rst_n),
    .sync_out(read_live_sync)
  );

  // Entries
  // The entry at the write pointer takes write_data whenever a write may
  // come (write_armed) and the FIFO is not full, with or without a push.
  // That entry is free and stays unseen until the pointer passes it, so the
  // gate enables need no write_valid and come straight from flops.
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    harq_clock_gate u_gate (
      .clk        (write_clk),
      .enable     (write_armed && write_ready && write_ptr[PTR_BITS-2:0] == (PTR_BITS-1)'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

  // Read pointers
  logic [PTR_BITS-1:0] fetch_ptr;
  logic [PTR_BITS-1:0] commit_ptr;
  logic [PTR_BITS-1:0] write_gray_sync;
  logic                read_resync;

  harq_sync #(
    .WIDTH(PTR_BITS)
  ) u_write_sync (
    .clk     (read_clk),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  assign read_valid = !read_resync && write_gray_sync != to_gray(fetch_ptr);
  assign read_data = entry[fetch_ptr[PTR_BITS-2:0]];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      fetch_ptr <= '0;
      commit_ptr <= '0;
      commit_gray <= '0;
      read_resync <= 1'b1;
    end else begin
      if (read_rewind) begin
        fetch_ptr <= commit_ptr;
      end else if (read_fetch) begin
        fetch_ptr <= fetch_ptr + 1'b1;
      end
      if (read_commit) begin
        commit_ptr <= commit_ptr + 1'b1;
        commit_gray <= to_gray(commit_ptr + 1'b1);
      end
      if (write_gray_sync == to_gray(fetch_ptr)) begin
        read_resync <= 1'b0;
      end
    end
  end

endmodule
