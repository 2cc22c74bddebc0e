module manor_tp (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_buffered;
  wire launch;
  wire middle;
  wire capture;
  BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clk_buffered));
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk_buffered), .D(d), .QN(launch));
  manor_tile u_tile_0 (.clk(clk), .d(launch), .q(middle));
  manor_tile u_tile_1 (.clk(clk), .d(middle), .q(capture));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk_buffered), .D(capture), .QN(q));
endmodule
