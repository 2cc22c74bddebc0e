module tp_readback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   capture,
  input  logic [511:0] read_data,
  output logic [127:0] word
);

  logic         capture_clock;
  logic [1:0]   index;
  logic [127:0] selected;

  // the strobes are one-hot, so two OR gates encode them
  assign index    = {capture[3] || capture[2], capture[3] || capture[1]};
  assign selected = read_data[128*index +: 128];

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((|capture) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= selected;
    end
  end

  // checked one edge late, because after a random start only the first edge
  // pulls rst_n low through its synchroniser
  one_strobe: assert property (@(posedge clk) disable iff (!rst_n) rst_n |=> (capture & (capture - 4'd1)) == 4'd0);

endmodule
