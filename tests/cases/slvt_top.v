module manor_tp (clk, a, y);
  input clk;
  input [1:0] a;
  output [1:0] y;
  wire [1:0] n;
  BUFx2_ASAP7_75t_R u_buf_0 (.A(a[0]), .Y(n[0]));
  BUFx2_ASAP7_75t_R u_buf_1 (.A(a[1]), .Y(n[1]));
  manor_tile u_tile_0 (.clk(clk), .a(n[0]), .y(y[0]));
  manor_tile u_tile_1 (.clk(clk), .a(n[1]), .y(y[1]));
endmodule
