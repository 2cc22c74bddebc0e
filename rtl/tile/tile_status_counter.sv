module tile_status_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        pulse,
  output logic [15:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (pulse && (count != 16'hffff)) begin
      count <= count + 16'd1;
    end
  end

endmodule
