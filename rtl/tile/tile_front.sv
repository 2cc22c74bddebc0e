module tile_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [55:0] in_hit,
  input  logic [23:0] time_now_q,
  input  logic [15:0] cfg_max_age_q,
  output logic        front_valid,
  output logic [10:0] front_pixel,
  output logic [23:0] front_toa,
  output logic [11:0] front_dt,
  output logic [7:0]  front_slope,
  output logic [7:0]  front_offset,
  output logic        front_drop_pileup,
  output logic        front_drop_age,
  output logic        front_busy
);

  logic        hit_valid;
  logic [55:0] hit;

  logic [10:0] hit_pixel;
  logic [15:0] hit_toa;
  logic [11:0] hit_dt;
  logic        hit_pileup;
  logic [7:0]  hit_offset;
  logic [7:0]  hit_slope;

  logic [16:0] age_difference;
  logic        age_borrow;
  logic        age_negative;
  logic [17:0] age_excess;
  logic        age_over;
  logic        age_bad;
  logic [7:0]  time_high_previous;
  logic [23:0] toa_extended;

  // input register (E1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit       <= '0;
    end else begin
      hit_valid <= in_valid;
      hit       <= in_hit;
    end
  end

  assign hit_pixel  = hit[10:0];
  assign hit_toa    = hit[26:11];
  assign hit_dt     = hit[38:27];
  assign hit_pileup = hit[39];
  assign hit_offset = hit[47:40];
  assign hit_slope  = hit[55:48];

  // age against the time of acceptance
  // the limit compare runs beside the age subtraction instead of after it.
  // with the borrow b of T - toa and X = T - toa - max_age - 1 (18 bits), the
  // age exceeds the limit when X + 65536 b >= 0.
  assign age_difference = {1'b0, time_now_q[15:0]} - {1'b0, hit_toa};
  assign age_borrow     = age_difference[16];
  assign age_negative   = age_difference[15];
  assign age_excess     = {2'b0, time_now_q[15:0]} - {2'b0, hit_toa} - {2'b0, cfg_max_age_q} - 18'd1;
  assign age_over       = age_borrow ? (!age_excess[17] || age_excess[16]) : !age_excess[17];
  assign age_bad        = age_negative || age_over;

  // the low 16 bits of T - A are the toa itself, so only the upper byte
  // needs the borrow of the age subtraction.
  assign time_high_previous = time_now_q[23:16] - 8'd1;
  assign toa_extended       = {age_borrow ? time_high_previous : time_now_q[23:16], hit_toa};

  // drop and extend (E2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid       <= 1'b0;
      front_drop_pileup <= 1'b0;
      front_drop_age    <= 1'b0;
      front_pixel       <= '0;
      front_toa         <= '0;
      front_dt          <= '0;
      front_slope       <= '0;
      front_offset      <= '0;
    end else begin
      front_valid       <= hit_valid && !hit_pileup && !age_bad;
      front_drop_pileup <= hit_valid && hit_pileup;
      front_drop_age    <= hit_valid && !hit_pileup && age_bad;
      front_pixel       <= hit_pixel;
      front_toa         <= toa_extended;
      front_dt          <= hit_dt;
      front_slope       <= hit_slope;
      front_offset      <= hit_offset;
    end
  end

  assign front_busy = hit_valid || front_valid;

endmodule
