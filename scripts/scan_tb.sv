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
  logic [CHAINS-1:0] scan_in = '0;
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

  // under verilator a block runs on past $finish, so the reading stops with a return
  function automatic string read_chains();
    string path;
    string line;
    string canonical;
    int file;
    int index;
    int chain_length;
    int chain_inversions;
    int number = 0;
    int found = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      return "no +chains=FILE given";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      return $sformatf("chain file %s is missing", path);
    end
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) begin
        break;
      end
      number++;
      void'($sscanf(line, "chain %d length %d inversions %d", index, chain_length, chain_inversions));
      canonical = $sformatf("chain %0d length %0d inversions %0d", index, chain_length, chain_inversions);
      if ((line != canonical && line != {canonical, "\n"})
          || index < 0 || index >= CHAINS || chain_length < 1 || length[index] != 0) begin
        $fclose(file);
        return $sformatf("line %0d of %s is not a new chain of this design", number, path);
      end
      length[index] = chain_length;
      inversions[index] = chain_inversions;
      found++;
      if (chain_length > longest) begin
        longest = chain_length;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      return $sformatf("%0d of %0d chains in %s", found, CHAINS, path);
    end
    return "";
  endfunction

  initial begin
    string problem;
    problem = read_chains();
    if (problem != "") begin
      $display("FAIL scan: %s", problem);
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

  // flops start from verilator's random reset, so nothing is compared before a chain's first bit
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
        if (k >= length[c] && k < length[c] + longest + EXTRA_BITS) begin
          if (scan_out[c] == (pattern(c, k - length[c]) ^ inversions[c][0])) begin
            intact[c]++;
          end else begin
            wrong[c]++;
          end
        end
        scan_in[c] = pattern(c, k);
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d, %0d flops, %0d inversions, %0d bits intact, %0d wrong",
               c, length[c], inversions[c], intact[c], wrong[c]);
      if (wrong[c] != 0 || intact[c] != longest + EXTRA_BITS) begin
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
