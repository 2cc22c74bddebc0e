// Two-stage synchroniser without a reset, for a signal whose copies must
// follow their source through a reset of the receiving domain. No reset that
// is not aligned to clk can reach these flops.
module sync_2ff_noreset #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
