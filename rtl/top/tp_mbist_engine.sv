module tp_mbist_engine #(
  parameter int ADDRESS_WIDTH = 8,
  parameter int DATA_WIDTH    = 128
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [DATA_WIDTH-1:0]    read_data,
  output logic                     busy,
  output logic                     enable,
  output logic                     write,
  output logic [ADDRESS_WIDTH-1:0] address,
  output logic                     polarity,
  output logic                     done,
  output logic                     fail
);

  localparam logic [ADDRESS_WIDTH-1:0] LAST = '1;

  // elements of March C-: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0), 6 final compare
  logic [2:0]               element;
  logic [2:0]               element_next;
  logic [ADDRESS_WIDTH-1:0] address_next;
  logic                     write_next;
  logic                     polarity_next;
  logic                     enable_next;
  logic                     descending;
  logic                     at_end;
  logic                     check;
  logic                     expect_one;
  logic                     mismatch;
  logic                     engine_clock;

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign at_end     = descending ? (address == '0) : (address == LAST);

  // next operation
  always_comb begin
    element_next  = element;
    address_next  = address;
    write_next    = 1'b0;
    polarity_next = 1'b0;
    enable_next   = 1'b1;
    if (!busy) begin
      element_next = 3'd0;
      address_next = '0;
      write_next   = 1'b1;
    end else if (element == 3'd0) begin
      if (at_end) begin
        element_next = 3'd1;
        address_next = '0;
      end else begin
        address_next = address + 1'b1;
        write_next   = 1'b1;
      end
    end else if (element == 3'd6) begin
      enable_next = 1'b0;
    end else if (element == 3'd5) begin
      if (at_end) begin
        element_next = 3'd6;
        enable_next  = 1'b0;
      end else begin
        address_next = address + 1'b1;
      end
    end else if (!write) begin
      // second half of a read-write pair writes the complement of what was read
      write_next    = 1'b1;
      polarity_next = !polarity;
    end else if (at_end) begin
      element_next  = element + 3'd1;
      address_next  = (element == 3'd2 || element == 3'd3) ? LAST : '0;
      polarity_next = polarity;
    end else begin
      address_next  = descending ? address - 1'b1 : address + 1'b1;
      polarity_next = !polarity;
    end
  end

  // sequence registers
  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy || start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clock)
  );

  always_ff @(posedge engine_clock) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      element    <= '0;
      address    <= '0;
      write      <= 1'b0;
      polarity   <= 1'b0;
      enable     <= 1'b0;
      check      <= 1'b0;
      expect_one <= 1'b0;
      done       <= 1'b0;
      fail       <= 1'b0;
    end else begin
      busy       <= start || (busy && (element != 3'd6));
      element    <= element_next;
      address    <= address_next;
      write      <= write_next;
      polarity   <= polarity_next;
      enable     <= start || (busy && enable_next);
      check      <= busy && enable && !write;
      expect_one <= polarity;
      done       <= !start && (done || (busy && (element == 3'd6)));
      fail       <= !start && (fail || mismatch);
    end
  end

  // compare one cycle after each read
  assign mismatch = check && (expect_one ? !(&read_data) : (|read_data));

endmodule
