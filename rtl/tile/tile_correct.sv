module tile_correct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        front_valid,
  input  logic [10:0] front_pixel,
  input  logic [23:0] front_toa,
  input  logic [11:0] front_dt,
  input  logic [7:0]  front_slope,
  input  logic [7:0]  front_offset,
  output logic        corr_valid,
  output logic [10:0] corr_pixel,
  output logic [23:0] corr_t0,
  output logic [7:0]  corr_weight,
  output logic        correct_busy
);

  logic [3:0]  lead;
  logic [11:0] dt_normalised;
  logic [23:0] offset_extended;

  logic        product_valid;
  logic [10:0] product_pixel;
  logic [23:0] product_base;
  logic [13:0] product_low;
  logic [13:0] product_high;
  logic [3:0]  mantissa;
  logic [2:0]  weight_shift;

  logic [31:0] corrected;
  logic [7:0]  reciprocal;

  // leading one of dt, zero treated as position 0
  always_comb begin
    lead = 4'd0;
    for (int i = 1; i < 12; i++) begin
      if (front_dt[i]) begin
        lead = 4'(i);
      end
    end
  end

  assign dt_normalised   = front_dt << (4'd11 - lead);
  assign offset_extended = {{16{front_offset[7]}}, front_offset};

  // split product and normalised dt (E3)
  // the product is kept as two halves of dt so that neither stage holds a
  // full multiplier and its carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_pixel <= '0;
      product_base  <= '0;
      product_low   <= '0;
      product_high  <= '0;
      mantissa      <= '0;
      weight_shift  <= '0;
    end else begin
      product_valid <= front_valid;
      product_pixel <= front_pixel;
      product_base  <= front_toa + offset_extended;
      product_low   <= front_slope * front_dt[5:0];
      product_high  <= front_slope * front_dt[11:6];
      mantissa      <= dt_normalised[10:7];
      weight_shift  <= (lead > 4'd4) ? 3'(lead - 4'd4) : 3'd0;
    end
  end

  // reciprocal table, floor(4080 / (16 + m))
  always_comb begin
    case (mantissa)
      4'd0:    reciprocal = 8'd255;
      4'd1:    reciprocal = 8'd240;
      4'd2:    reciprocal = 8'd226;
      4'd3:    reciprocal = 8'd214;
      4'd4:    reciprocal = 8'd204;
      4'd5:    reciprocal = 8'd194;
      4'd6:    reciprocal = 8'd185;
      4'd7:    reciprocal = 8'd177;
      4'd8:    reciprocal = 8'd170;
      4'd9:    reciprocal = 8'd163;
      4'd10:   reciprocal = 8'd156;
      4'd11:   reciprocal = 8'd151;
      4'd12:   reciprocal = 8'd145;
      4'd13:   reciprocal = 8'd140;
      4'd14:   reciprocal = 8'd136;
      default: reciprocal = 8'd131;
    endcase
  end

  // t0 = base - floor(product / 256), taken as the upper bits of
  // 256 base + 255 - product so that one carry-save sum does it
  assign corrected = {product_base, 8'hff} - {12'd0, product_high, 6'd0} - {18'd0, product_low};

  // t0 and weight (E4)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_valid  <= 1'b0;
      corr_pixel  <= '0;
      corr_t0     <= '0;
      corr_weight <= '0;
    end else begin
      corr_valid  <= product_valid;
      corr_pixel  <= product_pixel;
      corr_t0     <= corrected[31:8];
      corr_weight <= reciprocal >> weight_shift;
    end
  end

  assign correct_busy = product_valid || corr_valid;

endmodule
