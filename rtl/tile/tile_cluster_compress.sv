module tile_cluster_compress #(
  parameter int ROWS = 11,
  parameter int WIDTH = 28
) (
  input  logic [ROWS-1:0][WIDTH-1:0] row,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // carry-save reduction, three rows into two per full-adder layer
  localparam int LAYERS = 6;

  logic [LAYERS:0][ROWS-1:0][WIDTH-1:0] layer;
  logic [LAYERS:0][31:0]                count;

  always_comb begin
    layer = '0;
    count = '0;
    layer[0] = row;
    count[0] = ROWS;
    for (int l = 0; l < LAYERS; l++) begin
      count[l + 1] = (count[l] / 3) * 2 + (count[l] % 3);
      for (int g = 0; g < ROWS / 3; g++) begin
        if (3 * g + 2 < count[l]) begin
          layer[l + 1][2 * g] = layer[l][3 * g] ^ layer[l][3 * g + 1] ^ layer[l][3 * g + 2];
          layer[l + 1][2 * g + 1] = ((layer[l][3 * g] & layer[l][3 * g + 1]) | (layer[l][3 * g] & layer[l][3 * g + 2]) | (layer[l][3 * g + 1] & layer[l][3 * g + 2])) << 1;
        end
      end
      for (int r = 0; r < 3; r++) begin
        if (r < count[l] % 3) begin
          layer[l + 1][(count[l] / 3) * 2 + r] = layer[l][(count[l] / 3) * 3 + r];
        end
      end
    end
  end

  assign sum = layer[LAYERS][0];
  assign carry = layer[LAYERS][1];

endmodule
