// Two-entry output stage whose downstream ready only goes into flops.
// The stage learns of a transfer a cycle late, from the registered ready and
// the valid it showed. The head entry stays in one register and the next one
// in the other, and the port word is a third register loaded with the entry
// that the registered ready will pick, so that the port sees a flop output
// and not a select that fans out to every bit. An entry pushed into an empty
// stage goes into both registers, which makes that pick safe when nothing
// was shown.
module harq_lane_sender #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] next_q;
  logic [WIDTH-1:0] head_d;
  logic [WIDTH-1:0] next_d;
  logic [WIDTH-1:0] shown_data_q;
  logic [1:0]       count;
  logic             shown_q;
  logic             ready_q;
  logic             taken;
  logic [1:0]       held;
  logic             push;

  // Transfer at the last edge
  assign taken = shown_q && ready_q;
  assign held = count - 2'(taken);

  assign out_valid = count == 2'd2 || (count == 2'd1 && !taken);
  assign out_data = shown_data_q;
  assign in_ready = count != 2'd2 || taken;
  assign push = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      shown_q <= 1'b0;
    end else begin
      count <= held + 2'(push);
      shown_q <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= out_ready;
  end

  // Both registers sample the input whenever they are free, so that their
  // load enables do not wait for in_valid
  always_comb begin
    head_d = head_q;
    if (held == 2'd0) begin
      head_d = in_data;
    end else if (taken) begin
      head_d = next_q;
    end
  end

  assign next_d = in_ready ? in_data : next_q;

  always_ff @(posedge clk) begin
    head_q <= head_d;
    next_q <= next_d;
  end

  // Port word
  // It holds what a select on the registered ready would show, one cycle
  // early: out_ready is the ready that ready_q takes at the same edge.
  always_ff @(posedge clk) begin
    shown_data_q <= out_ready ? next_d : head_d;
  end

endmodule
