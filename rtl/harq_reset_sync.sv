module harq_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic [1:0] stages;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Shift mode drives the reset straight from the pin, so that the
  // synchronizer flops stay out of the chains.
  assign sync_rst_n = scan_mode ? async_rst_n : stages[1];

endmodule
