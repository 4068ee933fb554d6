// Two whole chains, but the scan enable of f1 is tied low
module scan_enable_tied_low (clk,
    data,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input data;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire f0_q;
 wire f1_q;
 wire f2_q;
 wire g0_q;
 wire g1_q;
 wire g2_q;
 wire g3_q;
 wire low;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 SDFHx1_ASAP7_75t_L f0 (.CLK(clk),
    .D(data),
    .QN(f0_q),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk),
    .D(f0_q),
    .QN(f1_q),
    .SE(low),
    .SI(f0_q));
 SDFHx2_ASAP7_75t_R f2 (.CLK(clk),
    .D(f1_q),
    .QN(f2_q),
    .SE(scan_en),
    .SI(f1_q));
 BUFx2_ASAP7_75t_L out0 (.A(f2_q),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L g0 (.CLK(clk),
    .D(data),
    .QN(g0_q),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L g1 (.CLK(clk),
    .D(g0_q),
    .QN(g1_q),
    .SE(scan_en),
    .SI(g0_q));
 SDFHx1_ASAP7_75t_L g2 (.CLK(clk),
    .D(g1_q),
    .QN(g2_q),
    .SE(scan_en),
    .SI(g1_q));
 SDFHx1_ASAP7_75t_SL g3 (.CLK(clk),
    .D(g2_q),
    .QN(g3_q),
    .SE(scan_en),
    .SI(g2_q));
 INVx1_ASAP7_75t_L out1 (.A(g3_q),
    .Y(scan_out[1]));
endmodule
