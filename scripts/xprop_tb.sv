`timescale 1ns/1ps

module xprop_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 200;
  localparam int READ_WAIT_LIMIT = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic [7:0]   mx_valid = '0;
  logic [319:0] mx_hit = '0;
  logic [7:0]   mx_ack;
  logic         cl_valid;
  logic [127:0] cl_data;
  logic         cl_ready = 1'b1;
  logic         hsel = 1'b0;
  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = 3'd0;
  logic [3:0]   hprot = 4'b0011;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  assign hready = hreadyout;

  manor_tp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .mx_valid  (mx_valid),
    .mx_hit    (mx_hit),
    .mx_ack    (mx_ack),
    .cl_valid  (cl_valid),
    .cl_data   (cl_data),
    .cl_ready  (cl_ready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clocks
  always #0.5 clk = ~clk;

  // hclk edges stay 0.3 ns clear of the clk edges
  initial begin
    #0.3;
    forever begin
      #2.0 hclk = ~hclk;
    end
  end

  // unknown control outputs
  logic checking = 1'b0;
  int cycles = 0;
  int unknown = 0;

  function automatic void sample(string name, logic [9:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        unknown++;
        if (unknown <= 10) begin
          $display("xprop: %s[%0d] is %b in cycle %0d after reset", name, i, value[i], cycles);
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      sample("mx_ack", {2'b00, mx_ack}, 8);
      sample("cl_valid", {9'd0, cl_valid}, 1);
      sample("hreadyout", {9'd0, hreadyout}, 1);
      sample("hresp", {9'd0, hresp}, 1);
      sample("scan_out", scan_out, 10);
    end
  end

  // ahb reads
  int reads_done = 0;
  int reads_error = 0;
  bit read_timeout = 1'b0;

  task automatic ahb_read(input logic [31:0] address);
    int waited;
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < READ_WAIT_LIMIT);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < READ_WAIT_LIMIT);
    if (waited >= READ_WAIT_LIMIT) begin
      read_timeout = 1'b1;
      $display("xprop: read of 0x%03h never completed", address);
    end else if (hresp === 1'b1) begin
      reads_error++;
    end
    reads_done++;
    $display("xprop: read 0x%03h gives 0x%08h, hresp %b", address, hrdata, hresp);
  endtask

  // run
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    // identifier and status on the fabric side, then core registers, a counter and an unmapped word
    ahb_read(32'h000);
    ahb_read(32'h004);
    ahb_read(32'h008);
    ahb_read(32'h010);
    ahb_read(32'h054);
    ahb_read(32'h100);
    ahb_read(32'h3F0);

    repeat (TAIL_CYCLES) @(posedge clk);
    @(negedge clk);

    if (unknown == 0 && !read_timeout && reads_done == 7) begin
      $display("PASS xprop: 0 unknown control outputs in %0d cycles after reset, %0d AHB reads (%0d ERROR)",
               cycles, reads_done, reads_error);
    end else begin
      $display("FAIL xprop: %0d unknown control output samples in %0d cycles after reset, %0d of 7 AHB reads completed",
               unknown, cycles, reads_done - read_timeout);
    end
    $finish;
  end

endmodule

// the kit's clock gate, a latch on the low phase of CLK
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
