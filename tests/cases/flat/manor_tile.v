module manor_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_buffered;
  wire d_buffered;
  BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clk_buffered));
  BUFx2_ASAP7_75t_R u_buffer (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk_buffered), .D(d_buffered), .QN(q));
endmodule
