// Output register of one channel on ldpc_clk, with the framing rules of the
// two resets. We count the beats of the codeblock at out_ from the beat count
// of its first entry. When the core reset cuts that codeblock we pad it with
// zero LLRs, and after ldpc_rst_n we drop entries up to the next first beat.
module harq_gather_output
  import harq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     core_rst_n,

  // FIFO read side
  input  logic                     fifo_valid,
  input  logic [OUT_BEAT_BITS-1:0] fifo_llr,
  input  logic                     fifo_first,
  input  logic [BEATS_BITS-1:0]    fifo_beats,
  output logic                     fifo_fetch,
  output logic                     fifo_commit,
  output logic                     fifo_rewind,

  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [OUT_BEAT_BITS-1:0] out_llr
);

  logic                  offer;
  logic                  out_held;
  logic [BEATS_BITS-1:0] remaining;
  logic                  padding;
  logic                  slot_free;
  logic                  pad;
  logic                  take;
  logic                  drop;

  // The register's beat is hidden from the port as soon as the synchronized
  // reset falls, because the flops take the reset only at the next edge and
  // the decoder would take the beat there. The rewind then puts it back.
  assign out_valid = offer && rst_n;

  // out_held marks a beat in the output register that is still counted in
  // the FIFO, so a decoder-side reset can put it back
  assign slot_free = !offer || out_ready;
  assign pad = padding && remaining != '0;
  assign take = rst_n && core_rst_n && !pad && fifo_valid && slot_free
             && (fifo_first || remaining != '0);
  assign drop = rst_n && core_rst_n && !pad && fifo_valid && !offer
             && !fifo_first && remaining == '0;

  assign fifo_fetch = take || drop;
  assign fifo_commit = rst_n && core_rst_n && ((offer && out_ready && out_held) || drop);
  assign fifo_rewind = !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= 1'b0;
      out_held <= 1'b0;
      remaining <= '0;
      padding <= 1'b0;
    end else begin
      if (take) begin
        offer <= 1'b1;
        out_held <= 1'b1;
        remaining <= fifo_first ? fifo_beats - 1'b1 : remaining - 1'b1;
      end else if (pad && slot_free) begin
        offer <= 1'b1;
        out_held <= 1'b0;
        remaining <= remaining - 1'b1;
      end else if (offer && out_ready) begin
        offer <= 1'b0;
        out_held <= 1'b0;
      end

      // Core reset empties the FIFO under a started codeblock
      if (!core_rst_n) begin
        out_held <= 1'b0;
        if (remaining != '0) begin
          padding <= 1'b1;
        end
      end else if (padding && remaining == '0) begin
        padding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_llr <= fifo_llr;
    end else if (pad && slot_free) begin
      out_llr <= '0;
    end
  end

endmodule
