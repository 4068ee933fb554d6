// Top with one lane, its port registers clocked straight from the port
module harq_top (clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;
  wire to_lane;
  wire from_lane;

  DFFHQNx1_ASAP7_75t_L launch_reg (.CLK(clk), .D(in_data), .QN(to_lane));
  harq_lane u_lane0 (.clk(clk), .d_in(to_lane), .q_out(from_lane));
  DFFHQNx1_ASAP7_75t_L capture_reg (.CLK(clk), .D(from_lane), .QN(out_data));
endmodule
