module manor_tile (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire [3:0] middle;
  wire extra;
  SDFHx1_ASAP7_75t_R u_flop_0_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(middle[0]));
  SDFHx1_ASAP7_75t_R u_flop_0_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(middle[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R u_flop_1_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(middle[1]));
  INVx1_ASAP7_75t_R u_stray_inverter (.A(middle[1]), .Y(extra));
  SDFHx1_ASAP7_75t_R u_flop_1_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(extra), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R u_flop_2_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(middle[2]));
  SDFHx1_ASAP7_75t_R u_flop_2_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(middle[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R u_flop_3_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(middle[3]));
  SDFHx1_ASAP7_75t_R u_flop_3_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(middle[3]), .QN(scan_out[3]));
endmodule
