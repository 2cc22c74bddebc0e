module manor_tile (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL u_inv_a (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv_b (.A(n1), .Y(n2));
  NAND2x1_ASAP7_75t_L u_nand (.A(n1), .B(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
