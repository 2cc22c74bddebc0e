`timescale 1ns/1ps

module scan_tb;

  // SCAN_TOP selects the ports of manor_tp
`ifdef SCAN_TOP
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 4;
`endif
  localparam int EXTRA_BITS = 32;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  manor_tp dut (
    .clk       (clk),
    .hclk      (clk),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  manor_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  // chain lengths and inversions from the netlist
  int length [CHAINS];
  int inversions [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int file;
    int index;
    int chain_length;
    int chain_inversions;
    int found = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL scan: no +chains=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL scan: chain file %s is missing", path);
      $finish;
    end
    while ($fscanf(file, "chain %d length %d inversions %d\n", index, chain_length, chain_inversions) == 3) begin
      if (index < CHAINS) begin
        length[index] = chain_length;
        inversions[index] = chain_inversions;
        found++;
        if (chain_length > longest) begin
          longest = chain_length;
        end
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $display("FAIL scan: %0d of %0d chains in %s", found, CHAINS, path);
      $finish;
    end
  end

  // a different pseudo-random sequence on each chain
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] state;
    state = 32'h9E37_79B9 * (chain + 1) ^ 32'h85EB_CA6B * (cycle + 1);
    state = state ^ (state >> 15);
    state = state * 32'h2C1B_3C6D;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  // a chain's output is unknown until its first bit arrives, then repeats what went in
  int early [CHAINS];
  int wrong [CHAINS];
  int intact [CHAINS];

  initial begin
    int cycles;
    int failed = 0;
    #1;
    cycles = 2 * longest + EXTRA_BITS;
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k < length[c]) begin
          if (!$isunknown(scan_out[c])) begin
            early[c]++;
          end
        end else if (k < length[c] + longest + EXTRA_BITS) begin
          if (scan_out[c] === (pattern(c, k - length[c]) ^ inversions[c][0])) begin
            intact[c]++;
          end else begin
            wrong[c]++;
          end
        end
        scan_in[c] = pattern(c, k);
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d, %0d flops, %0d inversions, %0d bits intact, %0d wrong, %0d known before the first bit",
               c, length[c], inversions[c], intact[c], wrong[c], early[c]);
      if (wrong[c] != 0 || early[c] != 0 || intact[c] != longest + EXTRA_BITS) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS scan: %0d chains shift intact, longest %0d flops", CHAINS, longest);
    end else begin
      $display("FAIL scan: %0d of %0d chains do not shift intact", failed, CHAINS);
    end
    $finish;
  end

endmodule
