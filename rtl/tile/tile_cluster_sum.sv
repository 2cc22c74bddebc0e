module tile_cluster_sum #(
  parameter int SLOTS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   op_load,
  input  logic                   op_valid,
  input  logic                   op_open,
  input  logic                   op_merge,
  input  logic [SLOTS-1:0]       op_target,
  input  logic [SLOTS-1:0]       op_source,
  input  logic [12:0]            op_multiplier,
  input  logic [10:0]            op_multiplicand,

  input  logic [SLOTS-1:0][25:0] slot_sum,
  input  logic [SLOTS-1:0]       slot_sum_full,

  output logic                   sum_write,
  output logic [SLOTS-1:0]       sum_write_slot,
  output logic [25:0]            sum_write_value,
  output logic                   sum_write_full,
  output logic                   sum_busy
);

  logic                     product_valid;
  logic                     product_open;
  logic                     product_merge;
  logic [SLOTS-1:0]         product_target;
  logic [SLOTS-1:0]         product_source;
  logic [12:0]              product_multiplier;
  logic [10:0]              product_multiplicand;
  logic                     product_clk;

  logic [25:0]              target_read;
  logic                     target_read_full;
  logic [25:0]              source_read;
  logic                     source_read_full;
  logic [12:0]              multiplier;
  logic                     sign_row;
  logic [10:0][27:0]        row;
  logic [27:0]              row_sum;
  logic [27:0]              row_carry;

  logic                     add_valid;
  logic [SLOTS-1:0]         add_target;
  logic [27:0]              add_product_sum;
  logic [27:0]              add_product_carry;
  logic                     add_product_negative;
  logic [25:0]              add_base;
  logic                     add_base_full;
  logic                     add_base_bypass;
  logic [25:0]              add_source;
  logic                     add_source_full;
  logic                     add_clk;

  logic [25:0]              base;
  logic                     base_full;
  logic [27:0]              first_sum;
  logic [27:0]              first_carry;
  logic [27:0]              second_sum;
  logic [27:0]              second_carry;
  logic [27:0]              total;
  logic                     total_high;
  logic                     total_low;

  logic                     result_clk;

  // operands from the claim stage
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (op_load),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= op_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    product_open <= op_open;
    product_merge <= op_merge;
    product_target <= op_target;
    product_source <= op_source;
    product_multiplier <= op_multiplier;
    product_multiplicand <= op_multiplicand;
  end

  // slot reads, bypassing the write in progress
  always_comb begin
    target_read = '0;
    target_read_full = 1'b0;
    source_read = '0;
    source_read_full = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      target_read = target_read | (slot_sum[i] & {26{product_target[i]}});
      target_read_full = target_read_full | (slot_sum_full[i] & product_target[i]);
      source_read = source_read | (slot_sum[i] & {26{product_source[i]}});
      source_read_full = source_read_full | (slot_sum_full[i] & product_source[i]);
    end
    if (sum_write && |(sum_write_slot & product_target)) begin
      target_read = sum_write_value;
      target_read_full = sum_write_full;
    end
    if (sum_write && |(sum_write_slot & product_source)) begin
      source_read = sum_write_value;
      source_read_full = sum_write_full;
    end
  end

  // partial products reduced to two rows
  // the sign row is inverted here and its carry-in one is added in the next stage
  assign multiplier = product_open ? 13'd0 : product_multiplier;
  assign sign_row = product_multiplicand[10] & ~product_open;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      row[i] = product_multiplicand[i] ? (28'(multiplier) << i) : 28'd0;
    end
    row[10] = sign_row ? ~(28'(multiplier) << 10) : 28'd0;
  end

  tile_cluster_compress #(
    .ROWS  (11),
    .WIDTH (28)
  ) u_compress (
    .row   (row),
    .sum   (row_sum),
    .carry (row_carry)
  );

  clock_gate u_add_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= product_valid;
    end
  end

  always_ff @(posedge add_clk) begin
    add_target <= product_target;
    add_product_sum <= row_sum;
    add_product_carry <= row_carry;
    add_product_negative <= sign_row;
    add_base <= product_open ? 26'd0 : target_read;
    add_base_full <= product_open ? 1'b0 : target_read_full;
    add_base_bypass <= add_valid & ~product_open & |(add_target & product_target);
    add_source <= product_merge ? source_read : 26'd0;
    add_source_full <= product_merge & source_read_full;
  end

  // saturating accumulate
  // a merge source is never the target of the operation just ahead, so only the base needs the bypass, and it enters the last compressor row
  assign base = add_base_bypass ? sum_write_value : add_base;
  assign base_full = add_base_bypass ? sum_write_full : add_base_full;

  assign first_sum = {{2{add_source[25]}}, add_source} ^ add_product_sum ^ add_product_carry;
  assign first_carry = ((({{2{add_source[25]}}, add_source} & add_product_sum) | ({{2{add_source[25]}}, add_source} & add_product_carry) | (add_product_sum & add_product_carry)) << 1);
  assign second_sum = first_sum ^ first_carry ^ {{2{base[25]}}, base};
  assign second_carry = (((first_sum & first_carry) | (first_sum & {{2{base[25]}}, base}) | (first_carry & {{2{base[25]}}, base})) << 1);

  tile_cluster_adder #(
    .WIDTH (28)
  ) u_total (
    .a         (second_sum),
    .b         (second_carry),
    .carry_in  (add_product_negative),
    .sum       (total),
    .carry_out ()
  );

  assign total_high = ~total[27] & (total[26] | total[25]);
  assign total_low = total[27] & ~(total[26] & total[25]);

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_write <= 1'b0;
    end else begin
      sum_write <= add_valid;
    end
  end

  always_ff @(posedge result_clk) begin
    sum_write_slot <= add_target;
    sum_write_full <= base_full | add_source_full | total_high | total_low;
    if (total_high) begin
      sum_write_value <= 26'h1ffffff;
    end else if (total_low) begin
      sum_write_value <= 26'h2000000;
    end else begin
      sum_write_value <= total[25:0];
    end
  end

  assign sum_busy = product_valid | add_valid | sum_write;

  // checks
  // a two-state register starts at zero from any start of the design, which holds
  // every check off until a reset has acted. Synthesis removes it because only the checks read it.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  source_settled: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(add_valid && product_valid && product_merge && |(add_target & product_source)));

endmodule
