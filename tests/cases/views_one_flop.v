// Three flops behind three inputs, for the views check (Makefile, ci-views)
module views_one_flop (input clk, input d, input rst, input se, output q);
  wire d_buf, rst_buf;
  BUFx2_ASAP7_75t_R u_d (.A(d), .Y(d_buf));
  BUFx2_ASAP7_75t_R u_rst (.A(rst), .Y(rst_buf));
  DFFHQNx1_ASAP7_75t_R u_q (.CLK(clk), .D(d_buf), .QN(q));
  DFFHQNx1_ASAP7_75t_R u_rst_sync (.CLK(clk), .D(rst_buf), .QN());
  DFFHQNx1_ASAP7_75t_R u_se (.CLK(clk), .D(se), .QN());
endmodule
