// Two-entry register stage whose upstream ready comes straight from a flop
module harq_lane_skid #(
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

  logic             main_valid;
  logic             skid_valid;
  logic             ready_q;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;
  logic             main_load;
  logic             skid_next;

  assign push = in_valid && ready_q;
  assign pop = main_valid && out_ready;
  assign main_load = !main_valid || pop;

  assign in_ready = ready_q;
  assign out_valid = main_valid;
  assign out_data = main_data;

  // A push lands in the skid entry only while the main entry is stuck
  always_comb begin
    skid_next = skid_valid;
    if (main_load) begin
      skid_next = 1'b0;
    end else if (push) begin
      skid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid || push;
      end
      skid_valid <= skid_next;
      ready_q <= !skid_next;
    end
  end

  // The skid entry samples whenever it is free, so that the data enables do
  // not wait for in_valid
  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
    if (!main_load && !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
