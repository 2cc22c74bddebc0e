module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
endmodule
module fakeram_256x128 (input logic clk, input logic ce_in, input logic we_in, input logic [7:0] addr_in, input logic [127:0] wd_in, output logic [127:0] rd_out);
endmodule
module fakeregfile_128x64 (input logic wclk, input logic wen_in, input logic [6:0] waddr_in, input logic [63:0] wdata_in, input logic [63:0] wmask_in, input logic rclk, input logic ren_in, input logic [6:0] raddr_in, output logic [63:0] rdata_out);
endmodule
