module tp_merge_node #(
  parameter int DEPTH        = 8,
  parameter int FREE         = 6,
  parameter bit SOURCE_HOLDS = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   in_valid,
  input  logic [255:0] in_word,
  input  logic [31:0]  in_time_high,
  input  logic [47:0]  in_mark,
  output logic [1:0]   in_ready,

  output logic [1:0]   out_valid,
  output logic [127:0] out_word,
  output logic [15:0]  out_time_high,
  output logic [23:0]  out_mark,
  input  logic         out_ready,

  output logic         empty
);

  localparam int BANK        = DEPTH / 2;
  localparam int COUNT_WIDTH = 4;

  // an entry is {time[23:16], word}; time[15:0] is word[15:0]
  logic [71:0]            entry [2][2][BANK];
  logic [BANK-1:0]        filled [2][2];
  logic [1:0]             write_bank;
  logic [1:0]             read_bank;
  logic [COUNT_WIDTH-1:0] count [2];
  logic [23:0]            mark [2];

  logic [71:0]            bank_head [2][2];
  logic [71:0]            first [2];
  logic [23:0]            first_time [2];
  logic [1:0]             has_one;
  logic [1:0]             has_two;
  logic [1:0]             pop_one;
  logic [1:0]             pop_two;

  logic [23:0]            sequence_time [2][4];
  logic [23:0]            bound_a;
  logic [23:0]            bound_b;
  logic [23:0]            difference_mark;
  logic [23:0]            difference_mark0_a;
  logic [23:0]            difference_mark0_b;
  logic [23:0]            difference_mark1_a;
  logic [23:0]            difference_mark1_b;
  logic                   mark_one_low;
  logic                   mark_below;
  logic                   head_a_lower;
  logic [23:0]            floor;

  logic                   a0_before_b0;
  logic                   a1_before_b0;
  logic                   a0_before_b1;
  logic [1:0]             a_below_mark;
  logic [1:0]             b_below_mark;
  logic [9:0]             pair_before;
  logic [3:0]             a_mark_next;
  logic [3:0]             b_mark_next;
  logic [2:0]             pops_a;
  logic [2:0]             pops_b;

  logic                   a_first_ok;
  logic                   b_first_ok;
  logic                   a_after_ok;
  logic                   b_after_a_ok;
  logic                   a_after_b_ok;
  logic                   b_after_ok;

  logic                   take_a0;
  logic                   take_b0_first;
  logic                   take_a1;
  logic                   take_b0_second;
  logic                   take_a0_second;
  logic                   take_b1;

  logic                   output_load;
  logic [1:0]             first_select [2];
  logic [1:0]             second_select [2];
  logic [71:0]            first_out;
  logic [71:0]            second_out;
  logic                   output_clock;

  // input queues, two banks each, clusters alternate between the banks
  for (genvar x = 0; x < 2; x++) begin : g_input
    logic [1:0]             slot_valid;
    logic                   accept;
    logic [71:0]            slot [2];
    logic                   push_one;
    logic                   push_two;
    logic [1:0]             bank_write;
    logic [71:0]            bank_data [2];
    logic [COUNT_WIDTH-1:0] count_next;

    // a holding source moves only when this ready was high, a tile never waits
    assign accept     = SOURCE_HOLDS ? in_ready[x] : 1'b1;
    assign slot_valid = in_valid[2*x +: 2] & {2{accept}};
    assign slot[0]    = {in_time_high[16*x +: 8], in_word[128*x +: 64]};
    assign slot[1]    = {in_time_high[16*x+8 +: 8], in_word[128*x+64 +: 64]};
    assign push_two   = slot_valid[1];
    assign push_one   = slot_valid[0] && !slot_valid[1];

    // each bank shifts toward entry 0, so its head comes straight from a register
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic            slot_zero;
      logic            pop;
      logic [BANK-1:0] shifted;
      logic [BANK-1:0] free;
      logic [BANK-1:0] free_after_pop;
      logic [BANK-1:0] write_here;
      logic [BANK-1:0] shift_in;

      assign slot_zero     = write_bank[x] == 1'(b);
      assign bank_write[b] = slot_zero ? slot_valid[0] : slot_valid[1];
      assign bank_data[b]  = (slot[0] & {72{rst_n && slot_zero}})
                           | (slot[1] & {72{rst_n && !slot_zero}});
      assign pop           = pop_two[x] || (pop_one[x] && (read_bank[x] == 1'(b)));

      // a write lands on the lowest free entry after the shift
      assign shifted        = {1'b0, filled[x][b][BANK-1:1]};
      assign free           = ~filled[x][b] & {filled[x][b][BANK-2:0], 1'b1};
      assign free_after_pop = ~shifted & {shifted[BANK-2:0], 1'b1};
      assign write_here     = {BANK{bank_write[b]}} & (pop ? free_after_pop : free);
      assign shift_in       = {BANK{pop && rst_n}} & shifted;

      // the selects are low in reset, so the entry reset needs no gate of its own.
      // The top entry is never shifted into, so its clock enable alone picks the write.
      for (genvar e = 0; e < BANK; e++) begin : g_entry
        logic        entry_clock;
        logic [71:0] next_value;
        logic [71:0] value;

        if (e == BANK - 1) begin : g_top
          assign next_value = bank_data[b];
        end else begin : g_below
          assign next_value = (bank_data[b] & {72{write_here[e]}}) | (entry[x][b][e+1] & {72{shift_in[e]}});
        end

        clock_gate u_gate (
          .clk         (clk),
          .enable      (write_here[e] || shift_in[e] || !rst_n),
          .test_enable (scan_en),
          .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
          if (!rst_n) begin
            value <= '0;
          end else begin
            value <= next_value;
          end
        end

        assign entry[x][b][e] = value;
      end

      assign bank_head[x][b] = entry[x][b][0];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          filled[x][b] <= '0;
        end else begin
          filled[x][b] <= (pop ? shifted : filled[x][b]) | write_here;
        end
      end
    end

    // the first four clusters of the input once this edge's arrivals are in,
    // before this edge's pops
    for (genvar k = 0; k < 4; k++) begin : g_sequence
      logic [23:0] stored;

      assign stored = ((k % 2 == 0) == !read_bank[x])
                    ? {entry[x][0][k/2][71:64], entry[x][0][k/2][15:0]}
                    : {entry[x][1][k/2][71:64], entry[x][1][k/2][15:0]};

      always_comb begin
        if (count[x] > COUNT_WIDTH'(k)) begin
          sequence_time[x][k] = stored;
        end else if (count[x] == COUNT_WIDTH'(k)) begin
          sequence_time[x][k] = {slot[0][71:64], slot[0][15:0]};
        end else begin
          sequence_time[x][k] = {slot[1][71:64], slot[1][15:0]};
        end
      end
    end

    assign first[x]       = read_bank[x] ? bank_head[x][1] : bank_head[x][0];
    assign first_time[x]  = {first[x][71:64], first[x][15:0]};

    assign count_next = count[x]
                      + (push_two ? COUNT_WIDTH'(2) : COUNT_WIDTH'(push_one))
                      - (pop_two[x] ? COUNT_WIDTH'(2) : COUNT_WIDTH'(pop_one[x]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_bank[x] <= 1'b0;
        read_bank[x]  <= 1'b0;
        count[x]      <= '0;
        has_one[x]    <= 1'b0;
        has_two[x]    <= 1'b0;
        in_ready[x]   <= 1'b0;
      end else begin
        write_bank[x] <= write_bank[x] ^ push_one;
        read_bank[x]  <= read_bank[x] ^ pop_one[x];
        count[x]      <= count_next;
        has_one[x]    <= count_next != '0;
        has_two[x]    <= count_next > COUNT_WIDTH'(1);
        in_ready[x]   <= count_next <= COUNT_WIDTH'(DEPTH - FREE);
      end
    end

    // the mark is registered at both kinds of link, so it can be compared a
    // cycle ahead. A mark a cycle old is still a valid lower bound.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mark[x] <= '0;
      end else begin
        mark[x] <= in_mark[24*x +: 24];
      end
    end

    // checked one edge late, because after a random start only the first edge
    // pulls rst_n low through its synchroniser
    overflow: assert property (@(posedge clk) disable iff (!rst_n) rst_n |=> count[x] <= COUNT_WIDTH'(DEPTH));
    slot_order: assert property (@(posedge clk) disable iff (!rst_n) rst_n |=> !(slot_valid[1] && !slot_valid[0]));
  end

  // compares one cycle ahead
  // every pair of clusters that can be the heads after this edge's pops is
  // compared now, and the pops only pick the results. This keeps the 24-bit
  // compares out of the loop from the heads through the pops.
  // Times are modulo 2^24, so x - y with bit 23 clear means y <= x.
  for (genvar k = 0; k < 4; k++) begin : g_ahead_a
    for (genvar l = 0; l < 4 - k; l++) begin : g_ahead_b
      logic [23:0] difference_pair;

      assign difference_pair            = sequence_time[1][l] - sequence_time[0][k];
      assign pair_before[k*(9-k)/2 + l] = !difference_pair[23];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_ahead_mark
    logic [23:0] difference_a;
    logic [23:0] difference_b;

    assign difference_a   = in_mark[47:24] - sequence_time[0][k];
    assign difference_b   = in_mark[23:0] - sequence_time[1][k];
    assign a_mark_next[k] = !difference_a[23];
    assign b_mark_next[k] = !difference_b[23];
  end

  assign pops_a = {pop_two[0], pop_one[0], !pop_two[0] && !pop_one[0]};
  assign pops_b = {pop_two[1], pop_one[1], !pop_two[1] && !pop_one[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a0_before_b0 <= 1'b0;
      a1_before_b0 <= 1'b0;
      a0_before_b1 <= 1'b0;
      a_below_mark <= '0;
      b_below_mark <= '0;
    end else begin
      a0_before_b0 <= compare_after(pair_before, pops_a, pops_b, 0, 0);
      a1_before_b0 <= compare_after(pair_before, pops_a, pops_b, 1, 0);
      a0_before_b1 <= compare_after(pair_before, pops_a, pops_b, 0, 1);
      a_below_mark <= {mark_after(a_mark_next, pops_a, 1), mark_after(a_mark_next, pops_a, 0)};
      b_below_mark <= {mark_after(b_mark_next, pops_b, 1), mark_after(b_mark_next, pops_b, 0)};
    end
  end

  // head order, input 0 goes first on equal times; an empty input stands
  // for its mark
  assign a_first_ok   = has_one[1] ? a0_before_b0 : a_below_mark[0];
  assign b_first_ok   = has_one[0] ? !a0_before_b0 : b_below_mark[0];
  assign a_after_ok   = has_one[1] ? a1_before_b0 : a_below_mark[1];
  assign b_after_a_ok = has_two[0] ? !a1_before_b0 : b_below_mark[0];
  assign a_after_b_ok = has_two[1] ? a0_before_b1 : a_below_mark[0];
  assign b_after_ok   = has_one[0] ? !a0_before_b1 : b_below_mark[1];

  // forwarded watermark, the smallest of both marks and both bounds before the pass
  // a queued head can lie above its own input's mark, so leaving either mark
  // out lets the watermark fall once that input drains. The lower bound is
  // picked by the registered head order, so only the mark compares remain here.
  assign bound_a      = has_one[0] ? first_time[0] : mark[0];
  assign bound_b      = has_one[1] ? first_time[1] : mark[1];
  assign head_a_lower = has_one[0] && (!has_one[1] || a0_before_b0);

  assign difference_mark    = mark[1] - mark[0];
  assign difference_mark0_a = mark[0] - bound_a;
  assign difference_mark0_b = mark[0] - bound_b;
  assign difference_mark1_a = mark[1] - bound_a;
  assign difference_mark1_b = mark[1] - bound_b;

  assign mark_one_low = difference_mark[23];
  assign mark_below   = mark_one_low ? (head_a_lower ? difference_mark1_a[23] : difference_mark1_b[23])
                                     : (head_a_lower ? difference_mark0_a[23] : difference_mark0_b[23]);

  assign floor = mark_below ? (mark_one_low ? mark[1] : mark[0])
                            : (head_a_lower ? bound_a : bound_b);

  // selection, input 0 goes first on equal times
  // the output register keeps its clusters until the next queue takes them.
  assign output_load = rst_n && (!(|out_valid) || out_ready);

  assign take_a0        = output_load && has_one[0] && a_first_ok;
  assign take_b0_first  = output_load && has_one[1] && b_first_ok;
  assign take_a1        = take_a0 && has_two[0] && a_after_ok;
  assign take_b0_second = take_a0 && has_one[1] && b_after_a_ok;
  assign take_a0_second = take_b0_first && has_one[0] && a_after_b_ok;
  assign take_b1        = take_b0_first && has_two[1] && b_after_ok;

  assign pop_two[0] = take_a1;
  assign pop_one[0] = (take_a0 && !take_a1) || take_a0_second;
  assign pop_two[1] = take_b1;
  assign pop_one[1] = (take_b0_first && !take_b1) || take_b0_second;

  // output register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take_a0 || take_b0_first || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  // output selects, one-hot over the four bank heads
  // every select holds output_load, which is low in reset, so the output
  // register is cleared through them.
  assign first_select[0]  = {take_a0 && read_bank[0], take_a0 && !read_bank[0]};
  assign first_select[1]  = {take_b0_first && read_bank[1], take_b0_first && !read_bank[1]};
  assign second_select[0] = {(take_a1 && !read_bank[0]) || (take_a0_second && read_bank[0]),
                             (take_a1 && read_bank[0]) || (take_a0_second && !read_bank[0])};
  assign second_select[1] = {(take_b0_second && read_bank[1]) || (take_b1 && !read_bank[1]),
                             (take_b0_second && !read_bank[1]) || (take_b1 && read_bank[1])};

  always_comb begin
    first_out  = '0;
    second_out = '0;
    for (int x = 0; x < 2; x++) begin
      for (int b = 0; b < 2; b++) begin
        first_out  = first_out | (bank_head[x][b] & {72{first_select[x][b]}});
        second_out = second_out | (bank_head[x][b] & {72{second_select[x][b]}});
      end
    end
  end

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      out_word      <= '0;
      out_time_high <= '0;
    end else begin
      {out_time_high[7:0], out_word[63:0]}    <= first_out;
      {out_time_high[15:8], out_word[127:64]} <= second_out;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_mark  <= '0;
      empty     <= 1'b0;
    end else begin
      if (output_load) begin
        out_valid <= {take_a1 || take_b0_second || take_a0_second || take_b1, take_a0 || take_b0_first};
        out_mark  <= floor;
      end
      empty <= !has_one[0] && !has_one[1] && (out_valid == '0);
    end
  end

  // result for heads i and j after pops_a and pops_b, both one-hot
  function automatic logic compare_after(input logic [9:0] order, input logic [2:0] a, input logic [2:0] b,
                                         input int i, input int j);
    logic result;

    result = 1'b0;
    for (int p = 0; p < 3; p++) begin
      for (int q = 0; q < 3 - p; q++) begin
        result = result | (a[p] && b[q] && order[(p+i)*(9-p-i)/2 + q + j]);
      end
    end
    return result;
  endfunction

  function automatic logic mark_after(input logic [3:0] below, input logic [2:0] pops, input int i);
    return (pops[0] && below[i]) || (pops[1] && below[i+1]) || (pops[2] && below[i+2]);
  endfunction

endmodule
