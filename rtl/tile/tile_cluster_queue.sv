module tile_cluster_queue #(
  parameter int WIDTH = 43
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             ready
);

  localparam int DEPTH = 12;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            entry_clk;
  logic [3:0]                  head;
  logic [3:0]                  tail;
  logic [3:0]                  count;
  logic [3:0]                  count_next;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (tail == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  assign head_data = entry[head];
  assign empty = (count == 4'd0);

  // pointers
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 4'd1;
    end
    if (pop && !push) begin
      count_next = count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      count <= 4'd0;
      ready <= 1'b0;
    end else begin
      if (push) begin
        tail <= (tail == 4'(DEPTH - 1)) ? 4'd0 : tail + 4'd1;
      end
      if (pop) begin
        head <= (head == 4'(DEPTH - 1)) ? 4'd0 : head + 4'd1;
      end
      count <= count_next;
      ready <= (count_next < 4'd8);
    end
  end

  // checks
  // a two-state register starts at zero from any start of the design, which holds
  // every check off until a reset has acted. Synthesis removes it because only the checks read it.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && (count == 4'(DEPTH))));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && empty));

endmodule
