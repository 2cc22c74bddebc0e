module tile_cluster_slot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  match_column,
  input  logic [6:0]  match_row,
  input  logic [23:0] match_time,
  input  logic [15:0] match_high_up,
  input  logic [15:0] match_high_down,
  input  logic [7:0]  window_start,
  input  logic        window_start_wrap,
  input  logic [7:0]  window_end,
  input  logic        window_end_wrap,
  input  logic [23:0] column_near,
  input  logic [23:0] row_near,
  output logic        match_window,
  output logic        match_adjacent,
  output logic        match_holds,
  output logic        match_earlier,
  output logic [8:0]  match_offset,

  input  logic        reserve_slot,
  input  logic        open_slot,
  input  logic        open_split,
  input  logic        write_slot,
  input  logic        free_slot,
  input  logic        set_split,
  input  logic [23:0] key_time_inverted,
  input  logic [3:0]  key_column,
  input  logic [6:0]  key_row,
  input  logic [63:0] write_bitmap,
  input  logic [4:0]  write_size,
  input  logic [12:0] write_weight,
  input  logic [3:0]  write_flags,
  input  logic        sum_write,
  input  logic [25:0] sum_value,
  input  logic        sum_full,

  output logic        slot_open,
  output logic [23:0] slot_first_inverted,
  output logic [3:0]  slot_column,
  output logic [6:0]  slot_row,
  output logic [63:0] slot_bitmap,
  output logic [4:0]  slot_size,
  output logic [12:0] slot_weight,
  output logic [3:0]  slot_flags,
  output logic [25:0] slot_sum,
  output logic        slot_sum_full
);

  logic        key_clk;
  logic        body_clk;
  logic        sum_clk;

  logic [23:0] first;
  logic        high_same;
  logic        high_above;
  logic        high_below;
  logic        low_not_after;
  logic        low_from_start;
  logic        low_to_end;
  logic        time_equal;
  logic        time_lower;
  logic        address_lower;
  logic [4:0]  column_difference;
  logic [7:0]  row_difference;
  logic [2:0]  column_inside;
  logic [2:0]  row_inside;
  logic [7:0]  column_mask;
  logic [7:0]  row_mask;
  logic [7:0]  row_touch;

  logic [4:0]  size_base;
  logic [5:0]  size_total;
  logic        size_over;
  logic [12:0] weight_base;
  logic [12:0] weight_total;
  logic        weight_over;

  // register groups
  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (reserve_slot),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  clock_gate u_body_gate (
    .clk         (clk),
    .enable      (write_slot),
    .test_enable (scan_en),
    .gated_clk   (body_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_write),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // time window and key order, with the first time held inverted
  // the window test splits the time at bit 8 and needs only equality tests and 8-bit compares against the bounds of the hit
  assign first = ~slot_first_inverted;
  assign high_same = (first[23:8] == match_time[23:8]);
  assign high_above = (first[23:8] == match_high_down);
  assign high_below = (first[23:8] == match_high_up);
  assign low_not_after = (first[7:0] <= match_time[7:0]);
  assign low_from_start = (first[7:0] >= window_start);
  assign low_to_end = (first[7:0] <= window_end);

  assign match_window = (high_same & low_not_after & (window_start_wrap | low_from_start)) | (high_above & window_start_wrap & low_from_start) | (high_same & ~low_not_after & (window_end_wrap | low_to_end)) | (high_below & window_end_wrap & low_to_end);

  assign time_equal = high_same & (first[7:0] == match_time[7:0]);
  assign time_lower = (match_time[22:0] < first[22:0]);
  assign address_lower = ({match_column, match_row} < {slot_column, slot_row});
  assign match_earlier = (match_time[23] ^ first[23] ^ time_lower) | (time_equal & address_lower);
  assign match_offset = match_time[8:0] - first[8:0];

  // frame position of the hit and its neighbours
  assign column_difference = {1'b0, match_column} - {1'b0, slot_column};
  assign row_difference = {1'b0, match_row} - {1'b0, slot_row};

  assign column_inside[0] = ($signed(column_difference) >= -5'sd2) && ($signed(column_difference) <= 5'sd5);
  assign column_inside[1] = ($signed(column_difference) >= -5'sd3) && ($signed(column_difference) <= 5'sd4);
  assign column_inside[2] = ($signed(column_difference) >= -5'sd4) && ($signed(column_difference) <= 5'sd3);
  assign row_inside[0] = ($signed(row_difference) >= -8'sd2) && ($signed(row_difference) <= 8'sd5);
  assign row_inside[1] = ($signed(row_difference) >= -8'sd3) && ($signed(row_difference) <= 8'sd4);
  assign row_inside[2] = ($signed(row_difference) >= -8'sd4) && ($signed(row_difference) <= 8'sd3);

  assign match_holds = column_inside[1] & row_inside[1];

  // eight-adjacency on the residue bitmap
  // bit 8a+b holds the frame pixel with column a and row b modulo 8, so a merge is a plain OR
  always_comb begin
    for (int a = 0; a < 8; a++) begin
      column_mask[a] = (column_inside[0] & column_near[a]) | (column_inside[1] & column_near[8 + a]) | (column_inside[2] & column_near[16 + a]);
      row_mask[a] = (row_inside[0] & row_near[a]) | (row_inside[1] & row_near[8 + a]) | (row_inside[2] & row_near[16 + a]);
    end
    for (int b = 0; b < 8; b++) begin
      row_touch[b] = 1'b0;
      for (int a = 0; a < 8; a++) begin
        row_touch[b] = row_touch[b] | (slot_bitmap[8 * a + b] & column_mask[a]);
      end
    end
  end

  assign match_adjacent = |(row_touch & row_mask);

  // open bit and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
    end else if (open_slot) begin
      slot_open <= 1'b1;
    end else if (free_slot) begin
      slot_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_slot) begin
      slot_flags <= {3'd0, open_split};
    end else begin
      slot_flags[0] <= slot_flags[0] | set_split | (write_slot & write_flags[0]);
      slot_flags[1] <= slot_flags[1] | (write_slot & write_flags[1]);
      slot_flags[2] <= slot_flags[2] | (write_slot & (write_flags[2] | size_over));
      slot_flags[3] <= slot_flags[3] | (write_slot & (write_flags[3] | weight_over));
    end
  end

  // key, written in every cycle that may open this free slot
  always_ff @(posedge key_clk) begin
    slot_first_inverted <= key_time_inverted;
    slot_column <= key_column;
    slot_row <= key_row;
  end

  // bitmap and saturating counts
  // a free slot reads as empty here, which saves a clear when it opens
  assign size_base = slot_open ? slot_size : 5'd0;
  assign size_total = {1'b0, size_base} + {1'b0, write_size};
  assign size_over = size_total[5];
  assign weight_base = slot_open ? slot_weight : 13'd0;

  tile_cluster_adder #(
    .WIDTH (13)
  ) u_weight (
    .a         (weight_base),
    .b         (write_weight),
    .carry_in  (1'b0),
    .sum       (weight_total),
    .carry_out (weight_over)
  );

  always_ff @(posedge body_clk) begin
    slot_bitmap <= (slot_bitmap & {64{slot_open}}) | write_bitmap;
    slot_size <= size_over ? 5'd31 : size_total[4:0];
    slot_weight <= weight_over ? 13'd8191 : weight_total;
  end

  // weighted offset sum, written by the sum pipeline
  always_ff @(posedge sum_clk) begin
    slot_sum <= sum_value;
    slot_sum_full <= sum_full;
  end

endmodule
