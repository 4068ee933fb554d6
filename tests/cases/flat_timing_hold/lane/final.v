// Lane whose input register is clocked late through a chain of buffers
module harq_lane (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire clk_4;
  wire clk_5;
  wire clk_6;
  wire q_in;

  BUFx2_ASAP7_75t_L delay_1 (.A(clk), .Y(clk_1));
  BUFx2_ASAP7_75t_L delay_2 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_L delay_3 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_L delay_4 (.A(clk_3), .Y(clk_4));
  BUFx2_ASAP7_75t_L delay_5 (.A(clk_4), .Y(clk_5));
  BUFx2_ASAP7_75t_L delay_6 (.A(clk_5), .Y(clk_6));
  DFFHQNx1_ASAP7_75t_L in_reg (.CLK(clk_6), .D(d_in), .QN(q_in));
  DFFHQNx1_ASAP7_75t_L out_reg (.CLK(clk), .D(q_in), .QN(q_out));
endmodule
