module manor_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire [3:0] clk_delayed;
  wire d_buffered;
  HB4xp67_ASAP7_75t_R u_clock_delay_0 (.A(clk), .Y(clk_delayed[0]));
  HB4xp67_ASAP7_75t_R u_clock_delay_1 (.A(clk_delayed[0]), .Y(clk_delayed[1]));
  HB4xp67_ASAP7_75t_R u_clock_delay_2 (.A(clk_delayed[1]), .Y(clk_delayed[2]));
  HB4xp67_ASAP7_75t_R u_clock_delay_3 (.A(clk_delayed[2]), .Y(clk_delayed[3]));
  BUFx2_ASAP7_75t_R u_buffer (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk_delayed[3]), .D(d_buffered), .QN(q));
endmodule
