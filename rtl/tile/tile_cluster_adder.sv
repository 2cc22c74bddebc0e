module tile_cluster_adder #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // five sklansky levels cover 31 bits and the carry in
  localparam int LEVELS = 5;
  localparam int SPAN = WIDTH + 1;

  logic [LEVELS:0][SPAN-1:0] generate_group;
  logic [LEVELS-1:0][SPAN-1:0] propagate_group;
  logic [WIDTH-1:0]          propagate;

  assign propagate = a ^ b;
  assign generate_group[0] = {a & b, carry_in};
  assign propagate_group[0] = {propagate, 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar j = 0; j < SPAN; j++) begin : g_position
      if (((j >> level) & 1) == 1) begin : g_combine
        localparam int K = ((j >> level) << level) - 1;

        assign generate_group[level + 1][j] = generate_group[level][j] | (propagate_group[level][j] & generate_group[level][K]);

        if (level < LEVELS - 1) begin : g_propagate
          assign propagate_group[level + 1][j] = propagate_group[level][j] & propagate_group[level][K];
        end
      end else begin : g_pass
        assign generate_group[level + 1][j] = generate_group[level][j];

        if (level < LEVELS - 1) begin : g_propagate
          assign propagate_group[level + 1][j] = propagate_group[level][j];
        end
      end
    end
  end

  assign sum = propagate ^ generate_group[LEVELS][WIDTH-1:0];
  assign carry_out = generate_group[LEVELS][WIDTH];

endmodule
