module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // the reset input is left out, so the synchronised reset stays unknown
  always_ff @(posedge clk) begin
    stage1 <= stage1;
    stage2 <= stage1;
  end

  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
