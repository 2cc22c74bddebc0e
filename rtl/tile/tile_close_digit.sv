module tile_close_digit (
  input  logic [12:0] remainder,
  input  logic [1:0]  dividend,
  input  logic [12:0] weight,
  input  logic [14:0] triple_inverted,
  output logic [1:0]  digit,
  output logic [12:0] remainder_next
);

  logic [14:0] partial;
  logic [12:0] less_one;
  logic [12:0] less_two;
  logic [12:0] less_three;
  logic [5:0]  unused_high;
  logic        above_one;
  logic        above_two;
  logic        above_three;

  // radix-4 digit from three trial subtractions, each an inverted multiple with a carry in
  assign partial = {remainder, dividend};

  tile_cluster_adder #(
    .WIDTH (15)
  ) u_one (
    .a         (partial),
    .b         (~{2'd0, weight}),
    .carry_in  (1'b1),
    .sum       ({unused_high[1:0], less_one}),
    .carry_out (above_one)
  );

  tile_cluster_adder #(
    .WIDTH (15)
  ) u_two (
    .a         (partial),
    .b         (~{1'b0, weight, 1'b0}),
    .carry_in  (1'b1),
    .sum       ({unused_high[3:2], less_two}),
    .carry_out (above_two)
  );

  tile_cluster_adder #(
    .WIDTH (15)
  ) u_three (
    .a         (partial),
    .b         (triple_inverted),
    .carry_in  (1'b1),
    .sum       ({unused_high[5:4], less_three}),
    .carry_out (above_three)
  );

  always_comb begin
    if (above_three) begin
      digit = 2'd3;
      remainder_next = less_three;
    end else if (above_two) begin
      digit = 2'd2;
      remainder_next = less_two;
    end else if (above_one) begin
      digit = 2'd1;
      remainder_next = less_one;
    end else begin
      digit = 2'd0;
      remainder_next = partial[12:0];
    end
  end

endmodule
