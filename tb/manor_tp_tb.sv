`timescale 1ns/1ps

module manor_tp_tb;

  import manor_model_pkg::*;
  import manor_scoreboard_pkg::*;
  import manor_traffic_pkg::*;

  localparam logic [31:0] ID = 32'h000;
  localparam logic [31:0] STATUS = 32'h004;
  localparam logic [31:0] REGION_EN = 32'h008;
  localparam logic [31:0] COMMAND = 32'h00C;
  localparam logic [31:0] WINDOW = 32'h010;
  localparam logic [31:0] MAX_AGE = 32'h014;
  localparam logic [31:0] CLOSE = 32'h018;
  localparam logic [31:0] RELEASE = 32'h01C;
  localparam logic [31:0] FLUSH = 32'h020;
  localparam logic [31:0] TRIM_ADDR = 32'h030;
  localparam logic [31:0] TRIM_READ = 32'h034;
  localparam logic [31:0] TRIM_DATA0 = 32'h040;
  localparam logic [31:0] TRIM_DATA3 = 32'h04C;
  localparam logic [31:0] MBIST_CTRL = 32'h050;
  localparam logic [31:0] MBIST_STATUS = 32'h054;
  localparam logic [31:0] COUNTERS = 32'h100;

  localparam logic [31:0] ID_VALUE = 32'h4D54_5001;
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_HUNG = 3;
  localparam int SLOTS_BUILT = 12;
  localparam int RELEASE_MARGIN = 16 * (2 * SLOTS_BUILT + 16);
  localparam int PIPELINE_UNITS = 128;
  localparam int CORE_RELEASE_EDGE = 4;
  localparam int CORE_ERROR_EDGE = 4;
  localparam real HCLK_PERIOD = 4.0;
  // shortest path from a tile's release to the pins, as seen at the ports; the specification gives none
  localparam int RELEASE_LATENCY = 14;

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic [7:0]   mx_valid;
  logic [319:0] mx_hit;
  logic [7:0]   mx_ack;
  logic         cl_valid;
  logic [127:0] cl_data;
  logic         cl_ready;
  logic         hsel;
  logic [31:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en;
  logic         test_mode;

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
    .scan_in   ('0),
    .scan_out  ()
  );

  ahb_master bus (
    .hclk      (hclk),
    .hresetn   (hresetn),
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
    .hresp     (hresp)
  );

  // run options
  string test_name;
  int seed;
  real clock_period;
  real hclk_offset;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clock_period)) begin
      clock_period = 1.0;
    end
    // hclk edges must never meet a clk edge or a reset change, which come at 0, 0.5 and 0.8 of a clk cycle
    hclk_offset = 0.61 + 0.137 * ((seed * 7) % 23);
    while (hclk_offset - $floor(hclk_offset) < 0.1 ||
           (hclk_offset - $floor(hclk_offset) > 0.4 && hclk_offset - $floor(hclk_offset) < 0.6) ||
           hclk_offset - $floor(hclk_offset) > 0.7) begin
      hclk_offset += 0.113;
    end
  end

  // clocks start once the run options are read
  initial begin
    clk = 1'b0;
    #0.001;
    forever begin
      #(clock_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.001;
    #(hclk_offset);
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end
  end

  // bench state
  random_source random;
  random_source ready_random;
  hit_traffic traffic;
  region_model models[8];
  cluster_scoreboard board;

  int edge_number = 0;
  int now_time = 0;
  longint now_long = 0;
  int reset_edges = 0;
  int clock_count = 0;
  bit core_quiet = 1;
  bit hit_since_reset = 0;
  bit offer[8];
  bit presented[8];
  bit [39:0] presented_hit[8];
  bit presented_refuse[8];

  bit [127:0] trims[8][256];
  bit trim_known[8][256];
  bit trim_pending[8];
  int pending_word[8];
  bit [127:0] pending_data[8];
  int trim_slope_most = 0;
  int trim_offset_least = 0;

  int ready_percent = 100;
  bit count_acks = 0;
  int ack_low[8];
  bit count_window = 0;
  int window_clusters = 0;
  bit beat_held = 0;
  bit [127:0] held_data = '0;
  int output_stall = 0;
  int longest_stall = 0;
  int reset_alarms = 0;
  logic [7:0] counted_exact = 8'hFF;

  int config_window = 32;
  int config_close = 1024;

  bit log_outputs = 0;
  bit [63:0] output_words[$];
  int output_edges[$];
  int watchdog_cycles = 60000;

  initial begin
    random = new(seed);
    ready_random = new(seed + 1000);
    traffic = new(random);
    board = new();
    board.release_latency = RELEASE_LATENCY;
    foreach (models[region]) begin
      models[region] = new(region);
    end
    foreach (offer[region]) begin
      offer[region] = 0;
      presented[region] = 0;
      presented_hit[region] = '0;
      presented_refuse[region] = 0;
      trim_pending[region] = 0;
      pending_word[region] = 0;
      pending_data[region] = '0;
      ack_low[region] = 0;
    end
    foreach (trims[region, word]) begin
      trims[region][word] = '0;
      trim_known[region][word] = 0;
    end
    mx_valid = '0;
    mx_hit = '0;
    cl_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  function automatic void fail(string message);
    board.fail(message);
  endfunction

  function automatic int trim_of(int region, bit [10:0] pixel);
    if (!trim_known[region][pixel[10:3]]) begin
      fail($sformatf("bench sent a hit on region %0d word %0d, whose trim it never loaded", region, pixel[10:3]));
    end
    return int'(trims[region][pixel[10:3]][16 * pixel[2:0] +: 16]);
  endfunction

  // next hit of a lane
  function automatic void fetch_hit(int region);
    offered_hit head;
    int next_time;
    int toa;
    if (traffic.lanes[region].size() == 0) begin
      return;
    end
    head = traffic.lanes[region][0];
    if (head.gap_cycles > 0) begin
      traffic.lanes[region][0].gap_cycles--;
      if (traffic.lanes[region][0].gap_cycles == 0) begin
        void'(traffic.lanes[region].pop_front());
      end
      return;
    end
    next_time = wrap24(longint'(edge_number) * 16);
    if (head.group > 0) begin
      if (!traffic.group_time.exists(head.group)) begin
        traffic.group_time[head.group] = wrap24(next_time - head.age);
      end
      toa = traffic.group_time[head.group] + head.toa_offset;
    end else begin
      toa = next_time - head.age + head.toa_offset;
    end
    presented_hit[region] = {head.pileup, head.dt, toa[15:0], head.pixel};
    presented_refuse[region] = head.refuse;
    presented[region] = 1;
    void'(traffic.lanes[region].pop_front());
  endfunction

  // the model's 24-bit t_c lies within 2^23 units of the present edge, which fixes its full time
  function automatic void collect_closed(int region);
    int t_c;
    while (models[region].done_words.size() > 0) begin
      t_c = models[region].done_times.pop_front();
      board.expect_cluster(models[region].done_words.pop_front(), now_long + delta24(t_c, now_time));
    end
  endfunction

  // monitor and driver
  always @(posedge clk) begin
    bit [319:0] hits;
    clock_count++;
    if (!rst_n) begin
      edge_number = 0;
      reset_edges++;
      core_quiet = 1;
      hit_since_reset = 0;
      board.cycle = -reset_edges;
      board.stamp = $realtime;
      foreach (presented[region]) begin
        presented[region] = 0;
      end
      beat_held = 0;
      output_stall = 0;
      mx_valid <= '0;
    end else begin
      reset_edges = 0;
      edge_number++;
      now_long = longint'(edge_number - 1) * 16;
      now_time = wrap24(now_long);
      board.cycle = edge_number;
      board.stamp = $realtime;

      // trim port taken in an ack-low cycle
      foreach (trim_pending[region]) begin
        if (trim_pending[region] && !mx_ack[region]) begin
          trims[region][pending_word[region]] = pending_data[region];
          trim_known[region][pending_word[region]] = 1;
          trim_pending[region] = 0;
        end
      end

      foreach (presented[region]) begin
        if (mx_valid[region] && mx_ack[region]) begin
          void'(models[region].accept(presented_hit[region], trim_of(region, presented_hit[region][10:0]), now_time,
                                      presented_refuse[region]));
          presented[region] = 0;
          hit_since_reset = 1;
        end
        if (count_acks && !mx_ack[region]) begin
          ack_low[region]++;
        end
      end

      if (beat_held && (!cl_valid || cl_data != held_data)) begin
        fail($sformatf("cl_valid or cl_data changed before the beat moved (%032h -> %0d %032h)", held_data, cl_valid, cl_data));
      end
      if (cl_valid && cl_ready) begin
        board.take_beat(cl_data, now_long);
        if (log_outputs) begin
          for (int half = 0; half < 2; half++) begin
            if (word_size(cl_data[64 * half +: 64]) != 0) begin
              output_words.push_back(cl_data[64 * half +: 64]);
              output_edges.push_back(edge_number);
            end
          end
        end
        if (count_window) begin
          window_clusters += (word_size(cl_data[63:0]) != 0) + (word_size(cl_data[127:64]) != 0);
        end
      end
      beat_held = cl_valid && !cl_ready;
      held_data = cl_data;
      output_stall = beat_held ? output_stall + 1 : 0;
      if (board.errors >= 20) begin
        finish_run();
      end
      if (output_stall > longest_stall) begin
        longest_stall = output_stall;
      end

      foreach (models[region]) begin
        models[region].advance(now_time);
        collect_closed(region);
      end

      hits = '0;
      foreach (presented[region]) begin
        if (!presented[region] && offer[region]) begin
          fetch_hit(region);
        end
        hits[40 * region +: 40] = presented_hit[region];
      end
      mx_valid <= {presented[7], presented[6], presented[5], presented[4],
                   presented[3], presented[2], presented[1], presented[0]};
      mx_hit <= hits;
      cl_ready <= (ready_percent >= 100) || (ready_percent > 0 && ready_random.chance(ready_percent));
    end
  end

  // outputs quiet from the first edge of a core reset until a region is enabled again
  always @(negedge clk) begin
    bit ack_wrong;
    bit valid_wrong;
    ack_wrong = core_quiet && mx_ack != 8'h00;
    valid_wrong = (core_quiet || !hit_since_reset) && cl_valid;

    // at power-up the synchronisers see no falling edge, so the outputs settle one edge later
    if (clock_count > 1 && (ack_wrong || valid_wrong)) begin
      reset_alarms++;
      if (reset_alarms <= 4) begin
        fail($sformatf("mx_ack %02h cl_valid %0d after a core reset, %s", mx_ack, cl_valid,
                       core_quiet ? "no region enabled since" : "no hit accepted since"));
      end
    end
  end

  // hclk edges since the core reset ended, and the first hclk edge of the latest core reset
  int core_open_edges = 0;
  bit core_fall_seen = 0;
  realtime core_fall_stamp = 0.0;

  always @(posedge hclk) begin
    if (!rst_n) begin
      core_open_edges = 0;
      if (!core_fall_seen) begin
        core_fall_seen = 1;
        core_fall_stamp = $realtime;
      end
    end else begin
      core_fall_seen = 0;
      core_open_edges = edge_number >= CORE_RELEASE_EDGE ? core_open_edges + 1 : 0;
    end
  end

  // hclk edge after the latest fall of rst_n at which the last transfer ended, 0 or less before the fall
  function automatic int core_fall_edge();
    return int'($floor((bus.done_stamp - core_fall_stamp) / HCLK_PERIOD + 0.5)) + 1;
  endfunction

  // a core access across a fall of rst_n ends with ERROR after the fourth hclk edge, else as without the reset
  task automatic check_fall_answer(input string what, input real delay, input int response, input bit write,
                                   input logic [31:0] data, input logic [31:0] expected, output int fall_edge);
    string where;
    fall_edge = core_fall_edge();
    where = $sformatf("%s ending at hclk edge %0d after rst_n fell at +%0.2f ns", what, fall_edge, delay);
    if (fall_edge > CORE_ERROR_EDGE) begin
      if (response != AHB_ERROR) begin
        fail($sformatf("%s answered %0d, expected ERROR", where, response));
      end
    end else if (response != AHB_OKAY) begin
      fail($sformatf("%s answered %0d, expected OKAY", where, response));
    end else if (!write && data != expected) begin
      fail($sformatf("%s read %08h, expected %08h from before the reset", where, data, expected));
    end
  endtask

  // fabric access
  task automatic access(input logic [31:0] address, input bit write, input logic [2:0] size,
                        input logic [31:0] data, output logic [31:0] read_data, output int response);
    if (write && address == REGION_EN && data[7:0] != 8'h00) begin
      core_quiet = 0;
    end
    bus.request_address = address;
    bus.request_write = write;
    bus.request_size = size;
    bus.request_data = data;
    bus.done = 0;
    bus.request = 1;
    wait (bus.done);
    read_data = bus.done_data;
    response = bus.done_response;
    if (response == AHB_HUNG) begin
      fail($sformatf("AHB %s of %03h never completed", write ? "write" : "read", address));
    end
  endtask

  task automatic write_reg(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int response;
    access(address, 1, 3'd2, data, ignored, response);
    if (response != AHB_OKAY) begin
      fail($sformatf("write of %08h to %03h answered %0d", data, address, response));
    end
  endtask

  task automatic read_reg(input logic [31:0] address, output logic [31:0] data);
    int response;
    access(address, 0, 3'd2, 32'h0, data, response);
    if (response != AHB_OKAY) begin
      fail($sformatf("read of %03h answered %0d", address, response));
    end
  endtask

  task automatic expect_reg(input logic [31:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic expect_error(input logic [31:0] address, input bit write, input logic [2:0] size,
                              input logic [31:0] data, input string what);
    logic [31:0] ignored;
    int response;
    access(address, write, size, data, ignored, response);
    if (response != AHB_ERROR) begin
      fail($sformatf("%s: %s of %03h size %0d answered %0d, expected ERROR", what, write ? "write" : "read",
                     address, size, response));
    end
  endtask

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  // a safe point between monitor edges for changing bench state
  task automatic settle_point();
    @(negedge clk);
  endtask

  task automatic wait_core_running(input int limit);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      read_reg(STATUS, status);
      waited++;
      if (status[0]) begin
        clocks(16);
      end
    end while (status[0] && waited < limit);
    if (status[0]) begin
      fail("STATUS still shows the core in reset");
    end
  endtask

  task automatic wait_idle(input int limit_cycles);
    logic [31:0] status;
    int start;
    start = edge_number;
    forever begin
      read_reg(STATUS, status);
      if (status[1] && !status[0]) begin
        return;
      end
      if (edge_number - start > limit_cycles) begin
        fail($sformatf("block not idle after %0d cycles (STATUS %08h)", limit_cycles, status));
        return;
      end
      clocks(32);
    end
  endtask

  task automatic wait_lanes(input int limit_cycles);
    int start;
    bit busy;
    start = edge_number;
    forever begin
      busy = 0;
      foreach (presented[region]) begin
        busy |= presented[region] || traffic.lanes[region].size() > 0;
      end
      if (!busy) begin
        return;
      end
      if (edge_number - start > limit_cycles) begin
        fail($sformatf("offered hits not taken after %0d cycles", limit_cycles));
        return;
      end
      clocks(8);
    end
  endtask

  task automatic wait_until_time(input int target);
    while (delta24(target, wrap24(longint'(edge_number) * 16)) > 0) begin
      @(posedge clk);
    end
  endtask

  // minimum-length reset pulse
  task automatic reset_pulse(input bit core, input bit fabric);
    int clk_edges;
    int hclk_edges;
    @(posedge clk);
    #(clock_period * 0.3);
    if (core) rst_n = 1'b0;
    if (fabric) hresetn = 1'b0;
    clk_edges = 0;
    hclk_edges = 0;
    fork
      begin
        while (clk_edges < 32) begin
          @(posedge clk);
          clk_edges++;
        end
      end
      begin
        while (hclk_edges < 8) begin
          @(posedge hclk);
          hclk_edges++;
        end
      end
    join
    #(clock_period * 0.3);
    if (core) rst_n = 1'b1;
    if (fabric) hresetn = 1'b1;
  endtask

  task automatic forget_core_state();
    foreach (models[region]) begin
      models[region].clear();
      models[region].configure(32, 512, 1024, 1600);
      traffic.clear_lane(region);
      presented[region] = 0;
      offer[region] = 0;
      trim_pending[region] = 0;
    end
    board.settle(8'h00, "core reset");
    counted_exact = 8'hFF;
    board.reset_order();
    board.clear_counts();
    config_window = 32;
    config_close = 1024;
    board.release_after = 1600;
  endtask

  task automatic bring_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    clocks(40);
    #(clock_period * 0.3);
    hresetn = 1'b1;
    clocks(3);
    #(clock_period * 0.3);
    rst_n = 1'b1;
    clocks(16);
    expect_reg(ID, ID_VALUE, "identifier");
    wait_core_running(40);
  endtask

  task automatic run_mbist();
    logic [31:0] status;
    int polls;
    write_reg(MBIST_CTRL, 32'h1);
    polls = 0;
    do begin
      clocks(256);
      read_reg(MBIST_STATUS, status);
      polls++;
    end while ((status[0] || !status[1]) && polls < 200);
    if (status[0] || !status[1]) begin
      fail($sformatf("MBIST not done (MBIST_STATUS %08h)", status));
    end
    if (status[25:16] != 0) begin
      fail($sformatf("MBIST reports failing SRAMs %03h", status[25:16]));
    end
    foreach (trims[region, word]) begin
      trims[region][word] = '0;
      trim_known[region][word] = 1;
    end
    trim_slope_most = 0;
    trim_offset_least = 0;
  endtask

  task automatic configure(input int window, input int max_age, input int close, input int release_after,
                           input int flush, input int dt_most);
    int correction;
    correction = walk_correction(trim_slope_most, dt_most) - (trim_offset_least < 0 ? trim_offset_least : 0);
    if (window > 255 || close < window + max_age + correction + PIPELINE_UNITS ||
        release_after < close + window + RELEASE_MARGIN) begin
      fail($sformatf("bench configuration breaks the rules: window %0d max_age %0d close %0d release %0d C %0d",
                     window, max_age, close, release_after, correction));
    end
    write_reg(WINDOW, window);
    write_reg(MAX_AGE, max_age);
    write_reg(CLOSE, close);
    write_reg(RELEASE, release_after);
    write_reg(FLUSH, flush);
    config_window = window;
    config_close = close;
    board.release_after = release_after;
    foreach (models[region]) begin
      models[region].configure(window, max_age, close, release_after);
    end
  endtask

  // the release rule with bit 3 of cfg_release set
  function automatic int release_for(input int close, input int window);
    int release_after;
    release_after = close + window + RELEASE_MARGIN;
    return release_after[3] ? release_after : release_after + 8;
  endfunction

  task automatic load_trim(input int region, input int word, input bit [127:0] data);
    write_reg(TRIM_ADDR, {21'h0, region[2:0], word[7:0]});
    for (int part = 0; part < 3; part++) begin
      write_reg(TRIM_DATA0 + 4 * part, data[32 * part +: 32]);
    end
    pending_word[region] = word;
    pending_data[region] = data;
    trim_pending[region] = 1;
    write_reg(TRIM_DATA3, data[127:96]);
    for (int lane = 0; lane < 8; lane++) begin
      if (trim_slope(data[16 * lane +: 16]) > trim_slope_most) begin
        trim_slope_most = trim_slope(data[16 * lane +: 16]);
      end
      if (trim_offset(data[16 * lane +: 16]) < trim_offset_least) begin
        trim_offset_least = trim_offset(data[16 * lane +: 16]);
      end
    end
  endtask

  function automatic bit [127:0] random_trim_word(int slope_most, int offset_most);
    bit [127:0] data;
    int offset;
    for (int lane = 0; lane < 8; lane++) begin
      offset = random.between(-offset_most, offset_most);
      data[16 * lane +: 16] = {8'(random.between(0, slope_most)), offset[7:0]};
    end
    return data;
  endfunction

  // one trim word per region, under the anchors (1, 1) and (1, 5)
  task automatic load_column_trims(input int slope_most, input int offset_most);
    for (int region = 0; region < 8; region++) begin
      load_trim(region, 16, random_trim_word(slope_most, offset_most));
    end
  endtask

  task automatic set_regions(input logic [7:0] mask);
    write_reg(REGION_EN, {24'h0, mask});
    settle_point();
    foreach (offer[region]) begin
      offer[region] = mask[region];
    end
  endtask

  task automatic withdraw(input int region);
    settle_point();
    offer[region] = 0;
    presented[region] = 0;
    traffic.clear_lane(region);
  endtask

  task automatic clear_counters();
    write_reg(COMMAND, 32'h1);
    settle_point();
    foreach (models[region]) begin
      models[region].clear_counts();
    end
    board.clear_counts();
    counted_exact = 8'hFF;
  endtask

  function automatic int saturate16(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  task automatic read_counters(input int region, output int counts[5]);
    logic [31:0] data;
    for (int k = 0; k < 5; k++) begin
      read_reg(COUNTERS + 32'h20 * region + 4 * k, data);
      counts[k] = int'(data);
    end
  endtask

  // counter accounting; the model gives placed and drop_full only where every phase since the clear was exact
  task automatic check_counters(input string phase);
    int counts[8][5];
    for (int region = 0; region < 8; region++) begin
      read_counters(region, counts[region]);
      if (counts[region][1] != saturate16(models[region].drop_pileup) ||
          counts[region][2] != saturate16(models[region].drop_age)) begin
        fail($sformatf("%s: region %0d pileup/age drops %0d/%0d, model %0d/%0d", phase, region, counts[region][1],
                       counts[region][2], models[region].drop_pileup, models[region].drop_age));
      end
      if (models[region].accepted < 65536 &&
          counts[region][0] + counts[region][1] + counts[region][2] + counts[region][3] != models[region].accepted) begin
        fail($sformatf("%s: region %0d accepted %0d hits, counters placed %0d pileup %0d age %0d full %0d", phase,
                       region, models[region].accepted, counts[region][0], counts[region][1], counts[region][2],
                       counts[region][3]));
      end
      if (counts[region][4] != saturate16(board.outputs[region])) begin
        fail($sformatf("%s: region %0d counted %0d clusters, %0d left the block", phase, region, counts[region][4],
                       board.outputs[region]));
      end
      if (board.saturated[region] == 0 && counts[region][0] != saturate16(board.size_sums[region])) begin
        fail($sformatf("%s: region %0d placed %0d hits, its clusters hold %0d", phase, region, counts[region][0],
                       board.size_sums[region]));
      end
      if (counted_exact[region] && (counts[region][0] != saturate16(models[region].placed) ||
                                    counts[region][3] != saturate16(models[region].drop_full))) begin
        fail($sformatf("%s: region %0d placed %0d full %0d, model %0d/%0d", phase, region, counts[region][0],
                       counts[region][3], models[region].placed, models[region].drop_full));
      end
    end
  endtask

  // refusals the model did not expect
  task automatic count_refusals(output int refused);
    logic [31:0] data;
    refused = 0;
    for (int region = 0; region < 8; region++) begin
      read_reg(COUNTERS + 32'h20 * region + 12, data);
      refused += int'(data) - models[region].drop_full;
    end
  endtask

  // drain and compare; mode 1 is exact, 0 accounting only, -1 exact when no slot was refused
  task automatic finish_phase(input string phase, input int mode, output bit exact, input bit read_counts = 1,
                              input logic [7:0] strict = 8'hFF);
    int refused;
    wait_lanes(20000);
    settle_point();
    ready_percent = 100;
    set_regions(8'h00);
    clocks(40);
    wait_idle(6000);
    clocks(8);
    settle_point();
    foreach (models[region]) begin
      models[region].close_all();
      collect_closed(region);
    end
    exact = mode > 0;
    if (mode < 0) begin
      count_refusals(refused);
      exact = refused == 0;
      $display("%s: %0d hits refused a slot, %s comparison", phase, refused, exact ? "exact" : "accounting");
    end
    counted_exact &= exact ? strict : 8'h00;
    if (read_counts) begin
      check_counters(phase);
    end
    summarize(phase);
    board.settle(exact ? strict : 8'h00, phase);
  endtask

  function automatic void summarize(string phase);
    int hits;
    int placed;
    int stalls;
    int clusters;
    int peak;
    int entries;
    hits = 0;
    peak = 0;
    entries = 0;
    placed = 0;
    stalls = 0;
    clusters = 0;
    foreach (models[region]) begin
      hits += models[region].accepted;
      placed += models[region].placed;
      stalls += models[region].stall_cycles;
      clusters += board.outputs[region];
      if (models[region].peak_slots > peak) begin
        peak = models[region].peak_slots;
      end
      if (models[region].peak_entries > entries) begin
        entries = models[region].peak_entries;
      end
    end
    $display("%s: %0d hits accepted, %0d placed by the model, %0d stall cycles, %0d clusters out, at most %0d slots and %0d entries, cycle %0d",
             phase, hits, placed, stalls, clusters, peak, entries, edge_number);
  endfunction

  // tests

  task automatic random_clusters(input int region, input int cycles, input int load_percent, input int dt_most,
                                 input int age, input int bridge_percent, input int pileup_percent,
                                 input int favoured_percent);
    int used;
    int column;
    int row;
    pattern_hit_list hits;
    used = 0;
    while (used < cycles) begin
      if (!random.chance(load_percent)) begin
        traffic.gap(region, random.between(1, 6));
        used += 3;
      end else if (random.chance(pileup_percent)) begin
        traffic.hit(region, random.below(16), random.below(128), random.below(dt_most + 1), 0, 0, age, 1);
        used++;
      end else begin
        if (random.chance(bridge_percent)) begin
          hits = random.chance(50) ? traffic.pair(dt_most) : traffic.corners(dt_most);
        end else begin
          hits = traffic.plain(random.between(2, 6), dt_most);
        end
        if (random.chance(favoured_percent)) begin
          column = 1;
          row = random.chance(50) ? 1 : 5;
        end else begin
          traffic.next_anchor(region, column, row);
        end
        traffic.pattern(region, column, row, hits, age);
        used += hits.size();
      end
    end
  endtask

  task automatic start_offer(input logic [7:0] mask);
    settle_point();
    foreach (offer[region]) begin
      offer[region] = mask[region];
    end
  endtask

  task automatic test_smoke();
    bit exact;
    bring_up();

    // idle may take 30 cycles after the core reset ends, and STATUS shows it two hclk edges later
    while (edge_number < CORE_RELEASE_EDGE + 30) begin
      clocks(1);
    end
    @(posedge hclk);
    @(negedge hclk);
    expect_reg(STATUS, 32'h2, "idle after reset");
    expect_reg(WINDOW, 32, "WINDOW reset value");
    expect_reg(CLOSE, 1024, "CLOSE reset value");
    run_mbist();
    load_column_trims(32, 16);
    configure(32, 128, 336, 1008, 32, 255);
    clear_counters();
    for (int region = 0; region < 8; region++) begin
      random_clusters(region, 700, 70, 255, 16, 15, 4, 30);
    end
    ready_percent = 75;
    set_regions(8'hFF);
    finish_phase("smoke", 1, exact);
  endtask

  task automatic test_throughput();
    bit exact;
    logic [31:0] data;
    int placed;
    int size;
    int hits;
    real rate;
    run_throughput_setup();

    // sustained phase
    for (int region = 0; region < 8; region++) begin
      hits = 0;
      while (hits < 4096 + 64) begin
        size = 4 + random.between(-2, 2);
        traffic.cluster(region, size, 255, 16);
        traffic.cluster(region, 8 - size, 255, 16);
        hits += 8;
      end
    end
    set_regions(8'hFF);
    clocks(4096);
    settle_point();
    foreach (offer[region]) begin
      offer[region] = 0;
      traffic.clear_lane(region);
    end
    finish_phase("throughput sustained", 1, exact, 0);
    placed = 0;
    for (int region = 0; region < 8; region++) begin
      read_reg(COUNTERS + 32'h20 * region, data);
      placed += int'(data);
      read_reg(COUNTERS + 32'h20 * region + 12, data);
      if (data != 0) begin
        fail($sformatf("sustained traffic of region %0d was refused %0d slots", region, data));
      end
      if (models[region].stall_cycles != 0) begin
        fail($sformatf("sustained traffic of region %0d cost %0d merge cycles", region, models[region].stall_cycles));
      end
    end
    rate = placed / 4096.0;
    $display("FIGURE hits_per_cycle %0.3f", rate);
    if (rate < 8.0) begin
      fail($sformatf("hits_per_cycle %0.3f is below 8.0", rate));
    end

    // saturation phase
    configure(16, 64, 224, 896, 16, 0);
    clear_counters();
    for (int region = 0; region < 8; region++) begin
      repeat (64 + 60 + 1024 + 16) begin
        traffic.cluster(region, 1, 0, 16, 0);
      end
    end
    set_regions(8'hFF);
    clocks(60 + 64);
    settle_point();
    window_clusters = 0;
    count_window = 1;
    clocks(1024);
    settle_point();
    count_window = 0;
    foreach (offer[region]) begin
      offer[region] = 0;
      traffic.clear_lane(region);
    end
    rate = window_clusters / 1024.0;
    $display("FIGURE clusters_per_cycle %0.3f", rate);
    if (rate < 2.0) begin
      fail($sformatf("clusters_per_cycle %0.3f is below 2.0", rate));
    end
    finish_phase("throughput saturation", 0, exact);

    // bit 11 of the clusters counters
    configure(1, 32, 176, release_for(176, 1), 8, 0);
    clear_counters();
    for (int region = 0; region < 4; region++) begin
      repeat (5000) begin
        traffic.cluster(region, 1, 0, 16, 0);
      end
    end
    set_regions(8'h0F);
    clocks(4600);
    settle_point();
    foreach (offer[region]) begin
      offer[region] = 0;
      traffic.clear_lane(region);
    end
    finish_phase("throughput counters", 0, exact);
    for (int region = 0; region < 4; region++) begin
      if (board.outputs[region] <= 2048) begin
        fail($sformatf("region %0d sent only %0d clusters", region, board.outputs[region]));
      end
    end
  endtask

  task automatic run_throughput_setup();
    bring_up();
    run_mbist();
    load_column_trims(24, 8);
    configure(64, 160, 384, 1088, 32, 255);
    clear_counters();
  endtask

  task automatic test_virus();
    bit exact;
    bring_up();
    run_mbist();
    load_column_trims(32, 16);
    configure(32, 512, 768, 1456, 32, 511);
    clear_counters();
    for (int region = 0; region < 8; region++) begin
      traffic.interleave(region, 2000, 3, 511, 16, 32, 25, 10, 5, 5, 30);
    end
    set_regions(8'hFF);
    finish_phase("virus", -1, exact);
  endtask

  task automatic test_bridges();
    int column;
    int row;
    int spacing;
    int used;
    int stalls_before[8];
    bit exact;
    pattern_hit_list hits;
    bring_up();
    run_mbist();
    configure(32, 150, 320, 992, 16, 0);
    clear_counters();

    // spaced two-slot merges
    for (int region = 0; region < 8; region++) begin
      used = 0;
      while (used < 1000) begin
        traffic.next_anchor(region, column, row);
        hits = traffic.pair(255);
        traffic.pattern(region, column, row, hits, 16);
        used += hits.size();
        spacing = 0;
        while (spacing < 12) begin
          size_cluster(region, random.between(3, 6), spacing);
        end
        used += spacing;
      end
    end
    count_merge_acks(4000);
    for (int region = 0; region < 8; region++) begin
      if (ack_low[region] != models[region].stall_cycles) begin
        fail($sformatf("region %0d held mx_ack low %0d cycles for %0d stall cycles", region, ack_low[region],
                       models[region].stall_cycles));
      end
      stalls_before[region] = models[region].stall_cycles;
    end
    finish_phase("bridges spaced", 1, exact, 0);

    // long chains back to back
    configure(32, 300, 464, 1136, 16, 0);
    for (int region = 0; region < 8; region++) begin
      traffic.interleave(region, 900, 1, 255, 16, 32, 20, 25, 25, 30, 0);
    end
    count_merge_acks(4000);
    $display("chains: largest match %0d in region 0", models[0].largest_match);
    finish_phase("bridges chained", -1, exact);
    for (int region = 0; region < 8; region++) begin
      if (exact && ack_low[region] < models[region].stall_cycles - stalls_before[region]) begin
        fail($sformatf("region %0d held mx_ack low %0d cycles for %0d stall cycles", region, ack_low[region],
                       models[region].stall_cycles - stalls_before[region]));
      end
    end

    configure(8, 800, 936, release_for(936, 8), 16, 0);
    key_order_waves();
    best_member_waves();
    merge_scenes();
    frame_waves();
    kept_slot_waves();
  endtask

  // a hit right behind a two-slot merge that touches only the slot merged away, then a hit outside the kept
  // frame whose other member neither fits that frame nor holds the hit
  task automatic merge_scenes();
    bit exact;
    int group;
    int column;
    int row;
    configure(32, 240, 400, release_for(400, 32), 16, 0);
    for (int region = 0; region < 8; region++) begin
      for (int round = 0; round < 4; round++) begin
        column = (round + region) % 4 * 2 + 1;
        row = 2 + 12 * round;
        group = traffic.new_group();
        traffic.hit(region, column, row, 0, group, 0, 16);
        traffic.hit(region, column + 1, row, 0, group, 0, 16);
        traffic.hit(region, column + 3, row, 0, group, 2, 16);
        traffic.hit(region, column + 2, row, 0, group, 4, 16);
        traffic.hit(region, column + 4, row, 0, group, 4, 16);
        traffic.gap(region, 4);

        column = (round + region) % 4 + 1;
        row += 4;
        group = traffic.new_group();
        for (int step_index = 0; step_index < 5; step_index++) begin
          traffic.hit(region, column + step_index, row, 0, group, 0, 16);
        end
        for (int step_index = 9; step_index > 5; step_index--) begin
          traffic.hit(region, column + step_index, row, 0, group, 2, 16);
        end
        traffic.hit(region, column + 5, row, 0, group, 4, 16);
        traffic.gap(region, 4);
      end
    end
    set_regions(8'hFF);
    finish_phase("bridges merge scenes", 1, exact, 0);
  endtask

  // twelve slots, each with a line of eight pixels across its frame, and beside each line a hit outside that
  // frame which belongs to the neighbouring line
  task automatic frame_waves();
    bit exact;
    int group;
    int x;
    int y;
    int along[8];
    along = '{3, 2, 1, 0, 4, 5, 6, 7};
    configure(32, 320, 2200, release_for(2200, 32), 16, 0);
    set_regions(8'hFF);
    for (int upright = 0; upright < 2; upright++) begin
      settle_point();
      for (int region = 0; region < 8; region++) begin
        for (int pair = 0; pair < 6; pair++) begin
          x = upright ? 5 * (pair % 3) : 0;
          y = upright ? 32 * (pair / 3) : 8 * pair;
          group = traffic.new_group();
          foreach (along[index]) begin
            line_hit(region, group, upright, x, y, along[index], 0);
          end
          foreach (along[index]) begin
            line_hit(region, group, upright, x, y, along[index] + 8, 2);
          end
          line_hit(region, group, upright, x, y, 12, 1);
          line_hit(region, group, upright, x, y, 3, 1);
        end
      end
      wait_lanes(1000);
      clocks(150);
    end
    finish_phase("bridges frames", 1, exact, 0);
  endtask

  // two-slot merges whose kept slot takes each of the twelve slots, each followed by a hit that touches only the
  // slot merged away, so that the hit reaches the kept slot through the forwarded merge
  // the gap after each pair leaves room for the ack-low cycle of its merge, so that no later pair is parted by it
  task automatic kept_slot_waves();
    bit exact;
    int group;
    int pair;
    int column;
    int row;
    configure(8, 1400, 1536, release_for(1536, 8), 16, 0);
    set_regions(8'hFF);
    for (int wave = 0; wave < 2; wave++) begin
      settle_point();
      group = traffic.new_group();
      for (int region = 0; region < 8; region++) begin
        for (int slot = 0; slot < SLOTS_BUILT; slot++) begin
          pair = slot / 2;
          column = 1 + 8 * (pair % 2);
          row = 8 + 16 * (pair / 2) + 64 * wave;
          if (slot % 2 == wave) begin
            traffic.hit(region, column, row, 0, group, 0, 16);
          end else begin
            traffic.hit(region, column + 2, row, 0, group, 2, 16);
          end
        end
        for (pair = 0; pair < SLOTS_BUILT / 2; pair++) begin
          column = 1 + 8 * (pair % 2);
          row = 8 + 16 * (pair / 2) + 64 * wave;
          traffic.hit(region, column + 1, row, 0, group, 4, 16);
          traffic.hit(region, column + 3, row, 0, group, 4, 16);
          traffic.gap(region, 10);
        end
      end
      wait_lanes(1000);
      clocks(1536 / 16 + 40);
    end
    finish_phase("bridges kept slots", 1, exact, 0);
  endtask

  task automatic line_hit(input int region, input int group, input bit upright, input int x, input int y,
                          input int along, input int across);
    if (upright) begin
      traffic.hit(region, x + across, y + along, 0, group, 0, 16);
    end else begin
      traffic.hit(region, x + along, y + across, 0, group, 0, 16);
    end
  endtask

  // eleven rounds of six pairs cover the 66 pairs of slots once (circle method)
  function automatic void slot_pairs(input int round, output int low[6], output int high[6]);
    int first;
    int second;
    for (int pair = 0; pair < 6; pair++) begin
      first = pair == 0 ? SLOTS_BUILT - 1 : (round + pair) % (SLOTS_BUILT - 1);
      second = pair == 0 ? round : (round + SLOTS_BUILT - 1 - pair) % (SLOTS_BUILT - 1);
      low[pair] = first < second ? first : second;
      high[pair] = first < second ? second : first;
    end
  endfunction

  // a slot opened behind a lower one with an earlier key, then a hit that merges the two
  // the higher slot fits the lower slot's bitmap but not the reverse, so a wrong key order splits the cluster
  task automatic key_order_waves();
    bit exact;
    int low[6];
    int high[6];
    int group;
    int column;
    int row;
    set_regions(8'hFF);
    for (int round = 0; round < SLOTS_BUILT - 1; round++) begin
      slot_pairs(round, low, high);
      settle_point();
      group = traffic.new_group();
      for (int region = 0; region < 8; region++) begin
        for (int slot = 0; slot < SLOTS_BUILT; slot++) begin
          for (int pair = 0; pair < 6; pair++) begin
            column = (pair % 2) * 8 + 1;
            row = 10 + 20 * (pair / 2);
            if (slot == low[pair]) begin
              for (int step_index = 0; step_index < 3; step_index++) begin
                traffic.hit(region, column + step_index, row, 0, group, 0, 16);
              end
            end else if (slot == high[pair]) begin
              traffic.hit(region, column + 4, row, 0, group, 4, 16);
            end
          end
        end
        for (int pair = 0; pair < 6; pair++) begin
          traffic.hit(region, (pair % 2) * 8 + 4, 10 + 20 * (pair / 2), 0, group, 2, 16);
        end
      end
      wait_lanes(1000);
      clocks(40);
    end
    finish_phase("bridges key order", 1, exact, 0);
  endtask

  // a hit outside the kept bitmap and held by three members that do not fit it, two of them in a pair of slots
  // the merge sequence takes the latest member first and then the pair in slot order, so the pair's keys decide
  localparam int MEMBER_KEPT = 0;
  localparam int MEMBER_LOWER = 1;
  localparam int MEMBER_HIGHER = 2;
  localparam int MEMBER_LATEST = 3;

  task automatic best_member_waves();
    bit exact;
    int low[6];
    int high[6];
    int roles[SLOTS_BUILT];
    int scenes[SLOTS_BUILT];
    int spare[$];
    int group;
    int half;
    int x;
    int y;
    int low_offset;
    set_regions(8'hFF);
    for (int wave = 0; wave < 4 * (SLOTS_BUILT - 1); wave++) begin
      slot_pairs((wave / 2) % (SLOTS_BUILT - 1), low, high);
      half = wave % 2;
      low_offset = wave < 2 * (SLOTS_BUILT - 1) ? 2 : 4;

      // kept, lower, higher and latest member of three scenes
      spare.delete();
      foreach (roles[slot]) begin
        roles[slot] = -1;
      end
      for (int scene = 0; scene < 3; scene++) begin
        roles[low[3 * half + scene]] = MEMBER_LOWER;
        scenes[low[3 * half + scene]] = scene;
        roles[high[3 * half + scene]] = MEMBER_HIGHER;
        scenes[high[3 * half + scene]] = scene;
      end
      foreach (roles[slot]) begin
        if (roles[slot] < 0) begin
          spare.push_back(slot);
        end
      end
      for (int scene = 0; scene < 3; scene++) begin
        roles[spare[2 * scene + half]] = MEMBER_KEPT;
        scenes[spare[2 * scene + half]] = scene;
        roles[spare[2 * scene + 1 - half]] = MEMBER_LATEST;
        scenes[spare[2 * scene + 1 - half]] = scene;
      end

      settle_point();
      group = traffic.new_group();
      for (int region = 0; region < 8; region++) begin
        foreach (roles[slot]) begin
          x = 2 + 8 * (scenes[slot] % 2);
          y = 8 + 16 * (scenes[slot] / 2);
          case (roles[slot])
            MEMBER_KEPT: begin
              for (int step_index = 4; step_index > 0; step_index--) begin
                traffic.hit(region, x + step_index, y + 1, 0, group, 0, 16);
              end
            end
            MEMBER_LOWER: traffic.hit(region, x - 1, y - 1, 0, group, low_offset, 16);
            MEMBER_HIGHER: traffic.hit(region, x - 1, y + 1, 0, group, 6 - low_offset, 16);
            default: begin
              for (int step_index = 1; step_index < 4; step_index++) begin
                traffic.hit(region, x + 1, y - step_index, 0, group, 6, 16);
              end
            end
          endcase
        end
        for (int scene = 0; scene < 3; scene++) begin
          traffic.hit(region, 2 + 8 * (scene % 2), 8 + 16 * (scene / 2), 0, group, 3, 16);
        end
      end
      wait_lanes(1000);
      clocks(56);
    end
    finish_phase("bridges best member", 1, exact, 0);
  endtask

  // enable first, so that only the traffic's own ack-low cycles are counted
  task automatic count_merge_acks(input int limit);
    write_reg(REGION_EN, 32'hFF);
    clocks(8);
    settle_point();
    foreach (ack_low[region]) begin
      ack_low[region] = 0;
    end
    count_acks = 1;
    start_offer(8'hFF);
    wait_lanes(limit);
    clocks(40);
    settle_point();
    count_acks = 0;
  endtask

  task automatic size_cluster(input int region, input int size, inout int used);
    traffic.cluster(region, size, 255, 16);
    used += size;
  endtask

  task automatic test_order();
    bit exact;
    int burst_time;
    int group;
    int column;
    int row;
    pattern_hit_list hits;
    bring_up();
    run_mbist();
    configure(32, 200, 384, 1072, 16, 4095);
    clear_counters();

    // calibration pulse
    group = traffic.new_group();
    for (int index = 0; index < 10; index++) begin
      for (int region = 0; region < 2; region++) begin
        traffic.next_anchor(region, column, row);
        traffic.hit(region, column, row, 100, group, 0, 16);
      end
    end
    for (int region = 2; region < 8; region++) begin
      for (int index = 0; index < 2; index++) begin
        traffic.next_anchor(region, column, row);
        traffic.hit(region, column, row, 100, group, 0, 16);
      end
    end
    set_regions(8'hFF);
    wait_lanes(1000);
    clocks(200);

    // 1000 and 1002 in one tile, 1008 in another
    group = traffic.new_group();
    traffic.hit(0, 5, 20, 0, group, 0, 16);
    traffic.hit(0, 9, 20, 0, group, 2, 16);
    traffic.hit(1, 5, 20, 0, group, 8, 16);
    traffic.hit(1, 9, 20, 0, group, 8, 16);
    traffic.hit(2, 5, 20, 0, group, 1, 16);
    wait_lanes(1000);
    clocks(100);

    // diagonal tracks and foreign pixels
    for (int region = 0; region < 8; region++) begin
      group = traffic.new_group();
      column = 2 + region % 4;
      row = 10 + 16 * (region % 3);
      for (int step_index = 0; step_index < 4; step_index++) begin
        traffic.hit(region, column + step_index, row + step_index, 50, group, step_index, 16);
      end
      traffic.hit(region, column + 3, row, 50, group, 1, 16);
      traffic.hit(region, column, row + 3, 50, group, 2, 16);
      for (int step_index = 0; step_index < 4; step_index++) begin
        traffic.hit(region, column + 3 - step_index, row + 40 + step_index, 50, group, 0, 16);
      end
      traffic.hit(region, column, row + 40, 50, group, 0, 16);
    end
    wait_lanes(1000);
    clocks(100);

    // early-weighted clusters
    for (int round = 0; round < 4; round++) begin
      group = traffic.new_group();
      traffic.hit(4, 9, 60 + 4 * round, 0, group, 15, 16);
      early_weighted(4, 5, 60 + 4 * round, group);
      traffic.hit(5, 9, 60 + 4 * round, 0, group, 10, 16);
      traffic.hit(5, 13, 60 + 4 * round, 0, group, 1, 16);
      wait_lanes(1000);
      clocks(30);
    end
    finish_phase("order", 1, exact, 0);

    // early-weighted clusters under back-pressure
    board.reset_order();
    for (int region = 0; region < 8; region++) begin
      for (int index = 0; index < 60; index++) begin
        repeat (5) begin
          traffic.cluster(region, 1, 0, 16, 0);
        end
        if (region < 4) begin
          group = traffic.new_group();
          traffic.next_anchor(region, column, row);
          early_weighted(region, column, row, group);
        end
      end
    end
    ready_percent = 0;
    set_regions(8'hFF);
    clocks(900);
    settle_point();
    ready_percent = 100;
    finish_phase("order under back-pressure", 0, exact);

    // bursts into merge nodes whose other input holds an earlier or equal head
    configure(16, 240, 384, 1040, 16, 0);
    clear_counters();
    set_regions(8'hFF);
    settle_point();
    burst_time = wrap24(longint'(edge_number) * 16 - 16);
    burst(0, 10, burst_time);
    burst(1, 10, burst_time - 1);
    burst(2, 10, burst_time);
    burst(3, 10, burst_time);
    burst(4, 10, burst_time - 16);
    burst(5, 10, burst_time);
    burst(6, 10, burst_time);
    finish_phase("order bursts", 1, exact);

    // pairs released into an empty output, one region at a time
    configure(16, 240, 384, release_for(384, 16), 4, 0);
    set_regions(8'hFF);
    for (int round = 0; round < 64; round++) begin
      settle_point();
      burst(round % 8, 2, wrap24(longint'(edge_number) * 16 - 16 - random.below(16)));
      clocks(12);
    end
    finish_phase("order releases", 1, exact);
    deep_insertions();

    // bursts into a merge node that cannot pass, with regions 2 to 7 filling the output
    ready_percent = 0;
    for (int region = 2; region < 8; region++) begin
      repeat (300) begin
        traffic.cluster(region, 1, 0, 16, 0);
      end
    end
    set_regions(8'hFF);
    while (output_stall < 300) begin
      clocks(10);
    end
    settle_point();
    burst(0, 10, wrap24(longint'(edge_number) * 16 - 16));
    clocks(50);
    settle_point();
    burst_time = wrap24(longint'(edge_number) * 16 - 16);
    burst(0, 10, burst_time);
    burst(1, 6, burst_time);
    clocks(140);
    for (int region = 2; region < 8; region++) begin
      withdraw(region);
    end
    finish_phase("order bursts stalled", 1, exact, 1, 8'h03);
    full_queue();
  endtask

  // 28 single-hit clusters fill every reorder queue, the last at the tail in entry 27
  // a slot opens while one entry is free, counting the opens and merges of every hit decided before it, so the
  // last two clusters open in consecutive cycles
  task automatic full_queue();
    bit exact;
    configure(16, 64, 224, 2400, 16, 0);
    set_regions(8'hFF);
    settle_point();
    for (int region = 0; region < 8; region++) begin
      for (int index = 0; index < 28; index++) begin
        traffic.hit(region, (index % 4) * 4 + 1, (index / 4) * 4 + 1, 0, 0, 0, 16);
        if (index < 26) begin
          traffic.gap(region, index == 25 ? 2 : 1);
        end
      end
    end
    finish_phase("order full queue", 1, exact, 0);
  endtask

  // 27 clusters held back in each tile, every fifth a single hit that closes after the others but goes ahead of
  // the last four or five, whose heavy second hit puts their t_c 249 units after t_first
  task automatic deep_insertions();
    bit exact;
    int group;
    int column;
    int row;
    configure(255, 320, 704, 2408, 16, 4095);
    set_regions(8'hFF);
    for (int round = 0; round < 2; round++) begin
      settle_point();
      for (int region = 0; region < 8; region++) begin
        for (int index = 0; index < 27; index++) begin
          column = (index % 4) * 4 + 1;
          row = (index / 4) * 4 + 64 * round;
          if ((index + round) % 5 == 4 || index == 26) begin
            traffic.hit(region, column, row, 0, 0, 0, 304);
            traffic.gap(region, 2);
          end else begin
            group = traffic.new_group();
            traffic.hit(region, column, row, 4095, group, 0, 304);
            traffic.hit(region, column + 1, row, 0, group, 250, 304);
            traffic.gap(region, 1);
          end
        end
      end
      wait_lanes(1000);
      clocks(200);
    end
    finish_phase("order deep insertions", 1, exact, 0);
  endtask

  // single-hit clusters at one time, which their tile releases two a cycle
  task automatic burst(input int region, input int count, input int burst_time);
    int group;
    int column;
    int row;
    group = traffic.new_group();
    traffic.group_time[group] = wrap24(burst_time);
    repeat (count) begin
      traffic.next_anchor(region, column, row);
      traffic.hit(region, column, row, 0, group, 0, 16);
    end
  endtask

  task automatic early_weighted(input int region, input int column, input int row, input int group);
    traffic.hit(region, column, row, 4000, group, 30, 16);
    traffic.hit(region, column + 1, row, 0, group, 0, 16);
    traffic.hit(region, column, row + 1, 0, group, 0, 16);
    traffic.hit(region, column + 1, row + 1, 0, group, 0, 16);
  endtask

  task automatic test_backpressure();
    bit exact;
    logic [31:0] data;
    int group[8];
    int alias_group;
    int first_time;
    int column;
    int row;
    bring_up();
    run_mbist();
    configure(16, 64, 224, 896, 16, 0);
    clear_counters();

    // regions 0 to 3 flood, 4 to 7 keep room
    ready_percent = 0;
    for (int region = 0; region < 4; region++) begin
      repeat (300) begin
        traffic.cluster(region, 1, 0, 16, 0);
      end
      repeat (2100) begin
        traffic.gap(region, 7);
        traffic.cluster(region, 1, 0, 16, 0);
      end
    end
    for (int region = 4; region < 8; region++) begin
      group[region] = traffic.new_group();
      traffic.hit(region, 3, 30, 0, group[region], 0, 16);
      traffic.hit(region, 4, 31, 0, group[region], 1, 16);
      traffic.hit(region, 9, 70, 0, group[region], 2, 16);
    end
    set_regions(8'hFF);
    while (output_stall < 10) begin
      clocks(10);
    end

    // 16-bit time alias
    first_time = traffic.group_time[group[4]];
    wait_until_time(wrap24(first_time + 65536 - 16));
    settle_point();
    for (int region = 4; region < 8; region++) begin
      alias_group = traffic.new_group();
      traffic.group_time[alias_group] = wrap24(traffic.group_time[group[region]] + 65536);
      traffic.hit(region, 3, 30, 0, alias_group, 0, 16);
      traffic.hit(region, 4, 31, 0, alias_group, 1, 16);
      traffic.hit(region, 9, 70, 0, alias_group, 2, 16);
    end
    while (output_stall < 4300) begin
      clocks(100);
    end
    for (int region = 0; region < 4; region++) begin
      read_reg(COUNTERS + 32'h20 * region + 12, data);
      if (data == 0) begin
        fail($sformatf("region %0d refused nothing with the output stalled", region));
      end
    end

    // stall guard
    while (output_stall < 15800) begin
      clocks(100);
    end
    settle_point();
    for (int region = 4; region < 8; region++) begin
      traffic.next_anchor(region, column, row);
      traffic.hit(region, column, row, 0, 0, 0, 16);
    end
    while (output_stall < 16384 + 300) begin
      clocks(50);
    end
    settle_point();
    for (int region = 4; region < 8; region++) begin
      traffic.next_anchor(region, column, row);
      traffic.hit(region, column, row, 0, 0, 0, 16, 0, 1);
    end
    clocks(40);
    for (int region = 0; region < 4; region++) begin
      withdraw(region);
    end
    ready_percent = 100;
    clocks(50);
    settle_point();
    for (int region = 4; region < 8; region++) begin
      traffic.next_anchor(region, column, row);
      traffic.hit(region, column, row, 0, 0, 0, 16);
    end
    finish_phase("backpressure", 1, exact, 1, 8'hF0);
    $display("longest output stall %0d cycles", longest_stall);
  endtask

  task automatic test_ahb();
    bit exact;
    logic [31:0] data;
    logic [31:0] registers[$];
    logic [31:0] widths[$];
    bit [127:0] word;
    bit [127:0] far_word;
    bit [127:0] near_word;
    int counts[5];
    bring_up();

    // reset values
    expect_reg(ID, ID_VALUE, "ID");
    expect_reg(STATUS, 32'h2, "STATUS");
    expect_reg(REGION_EN, 0, "REGION_EN");
    expect_reg(WINDOW, 32, "WINDOW");
    expect_reg(MAX_AGE, 512, "MAX_AGE");
    expect_reg(CLOSE, 1024, "CLOSE");
    expect_reg(RELEASE, 1600, "RELEASE");
    expect_reg(FLUSH, 64, "FLUSH");
    expect_reg(TRIM_ADDR, 0, "TRIM_ADDR");
    for (int k = 0; k < 4; k++) begin
      expect_reg(TRIM_DATA0 + 4 * k, 0, "TRIM_DATA");
    end
    expect_reg(MBIST_STATUS, 0, "MBIST_STATUS");
    for (int region = 0; region < 8; region++) begin
      for (int k = 0; k < 5; k++) begin
        expect_reg(COUNTERS + 32'h20 * region + 4 * k, 0, "counter");
      end
    end

    // read-write registers
    registers = '{WINDOW, MAX_AGE, CLOSE, RELEASE, FLUSH, TRIM_ADDR, TRIM_DATA0, TRIM_DATA0 + 4, TRIM_DATA0 + 8};
    widths = '{32'hFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'h7FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    foreach (registers[index]) begin
      write_reg(registers[index], 32'hFFFF_FFFF);
      expect_reg(registers[index], widths[index], "all ones");
      write_reg(registers[index], 32'h5A5A_A5A5);
      expect_reg(registers[index], 32'h5A5A_A5A5 & widths[index], "pattern");
    end
    write_reg(REGION_EN, 32'hFFFF_FF5A);
    expect_reg(REGION_EN, 32'h5A, "REGION_EN");

    // idle-only writes while enabled
    expect_error(WINDOW, 1, 3'd2, 7, "WINDOW while enabled");
    expect_error(CLOSE, 1, 3'd2, 700, "CLOSE while enabled");
    expect_error(MBIST_CTRL, 1, 3'd2, 1, "MBIST start while enabled");
    expect_reg(WINDOW, 32'hA5, "WINDOW after refused write");
    expect_reg(CLOSE, 32'hA5A5, "CLOSE after refused write");
    expect_reg(MBIST_STATUS, 0, "MBIST_STATUS after refused start");
    write_reg(REGION_EN, 0);
    expect_reg(REGION_EN, 0, "REGION_EN cleared");

    // sizes, offsets, read-only registers
    expect_error(ID, 0, 3'd0, 0, "byte read");
    expect_error(ID, 0, 3'd1, 0, "halfword read");
    expect_error(ID, 0, 3'd3, 0, "doubleword read");
    expect_error(WINDOW, 1, 3'd0, 9, "byte write");
    expect_error(WINDOW + 1, 0, 3'd2, 0, "unaligned read");
    expect_error(WINDOW + 2, 1, 3'd2, 9, "unaligned write");
    expect_reg(WINDOW, 32'hA5, "WINDOW after refused writes");
    for (int index = 0; index < 15; index++) begin
      data = unmapped_offset(index);
      expect_error(data, 0, 3'd2, 0, "unmapped read");
      expect_error(data, 1, 3'd2, 32'h1, "unmapped write");
    end
    expect_error(ID, 1, 3'd2, 0, "write of ID");
    expect_error(STATUS, 1, 3'd2, 0, "write of STATUS");
    expect_error(MBIST_STATUS, 1, 3'd2, 32'h3, "write of MBIST_STATUS");
    expect_error(COUNTERS, 1, 3'd2, 5, "write of a counter");
    expect_error(COUNTERS + 32'h20 * 7 + 16, 1, 3'd2, 5, "write of a counter");
    expect_reg(ID, ID_VALUE, "ID after refused write");
    expect_reg(COUNTERS, 0, "counter after refused write");

    // trim access under traffic; no two hits meet, so mx_ack falls only for the port
    run_mbist();
    allow_trims(16, -8);
    configure(8, 64, 224, 880, 16, 255);
    clear_counters();
    for (int index = 0; index < 400; index++) begin
      traffic.hit(3, 0, 40 + 2 * (index % 4) + (index / 4) % 2, random.below(256), 0, random.below(4), 16);
      traffic.gap(3, 2);
    end
    set_regions(8'h89);
    clocks(100);
    settle_point();
    ack_low[3] = 0;
    count_acks = 1;
    word = random_trim_word(16, 8);
    load_trim(3, 5, word);
    clocks(20);
    settle_point();
    if (ack_low[3] != 1) begin
      fail($sformatf("trim write took %0d mx_ack cycles", ack_low[3]));
    end
    if (trim_pending[3]) begin
      fail("trim write never took the region's port");
    end
    write_reg(TRIM_DATA0, 0);
    write_reg(TRIM_READ, 1);
    for (int k = 0; k < 4; k++) begin
      expect_reg(TRIM_DATA0 + 4 * k, word[32 * k +: 32], "trim read-back");
    end
    clocks(20);
    settle_point();
    count_acks = 0;
    if (ack_low[3] != 2) begin
      fail($sformatf("trim write and read-back took %0d mx_ack cycles", ack_low[3]));
    end

    // both ends of the chain
    // each word is read back over the other region's word, so a stale or early capture differs in all four data words
    settle_point();
    for (int index = 0; index < 300; index++) begin
      for (int region = 0; region < 8; region += 7) begin
        traffic.hit(region, 0, 40 + 2 * (index % 4) + (index / 4) % 2, random.below(256), 0, random.below(4), 16);
        traffic.gap(region, 2);
      end
    end
    clocks(30);
    settle_point();
    ack_low[0] = 0;
    ack_low[3] = 0;
    ack_low[7] = 0;
    count_acks = 1;
    far_word = random_trim_word(16, 8);
    near_word = random_trim_word(16, 8);
    load_trim(7, 5, far_word);
    load_trim(0, 5, near_word);
    write_reg(TRIM_ADDR, {21'h0, 3'd7, 8'd5});
    write_reg(TRIM_READ, 1);
    for (int k = 0; k < 4; k++) begin
      expect_reg(TRIM_DATA0 + 4 * k, far_word[32 * k +: 32], "trim read-back of region 7");
    end
    write_reg(TRIM_ADDR, {21'h0, 3'd0, 8'd5});
    write_reg(TRIM_READ, 1);
    for (int k = 0; k < 4; k++) begin
      expect_reg(TRIM_DATA0 + 4 * k, near_word[32 * k +: 32], "trim read-back of region 0");
    end
    clocks(20);
    settle_point();
    count_acks = 0;
    if (trim_pending[0] || trim_pending[7]) begin
      fail("trim write in region 0 or 7 never took the region's port");
    end
    if (ack_low[0] != 2 || ack_low[7] != 2 || ack_low[3] != 0) begin
      fail($sformatf("trim accesses in regions 0 and 7 took %0d and %0d mx_ack cycles, and %0d in region 3",
                     ack_low[0], ack_low[7], ack_low[3]));
    end
    if (traffic.lanes[0].size() == 0 || traffic.lanes[7].size() == 0) begin
      fail("hits in regions 0 and 7 ran out before the trim checks ended");
    end
    withdraw(0);
    withdraw(7);

    // a region disabled in mid-traffic
    for (int index = 0; index < 100; index++) begin
      traffic.cluster(2, 4, 0, 16);
    end
    set_regions(8'h0C);
    clocks(50);
    write_reg(REGION_EN, 32'h08);
    @(posedge clk);
    settle_point();
    offer[2] = 1;
    ack_low[2] = 0;
    count_acks = 1;
    clocks(60);
    settle_point();
    count_acks = 0;
    if (ack_low[2] != 60) begin
      fail($sformatf("disabled region 2 raised mx_ack in %0d of 60 cycles", 60 - ack_low[2]));
    end
    set_regions(8'h0C);
    finish_phase("ahb traffic", 1, exact);

    // clear of the counters
    read_counters(3, counts);
    if (counts[0] == 0) begin
      fail("region 3 placed nothing");
    end
    write_reg(COMMAND, 1);
    for (int region = 2; region < 4; region++) begin
      for (int k = 0; k < 5; k++) begin
        expect_reg(COUNTERS + 32'h20 * region + 4 * k, 0, "counter after clear");
      end
    end
    foreach (models[region]) begin
      models[region].clear_counts();
    end
    board.clear_counts();

    // idle-only write with clusters open
    for (int index = 0; index < 100; index++) begin
      traffic.cluster(6, 3, 0, 16);
    end
    set_regions(8'h40);
    clocks(100);
    write_reg(REGION_EN, 0);
    withdraw(6);
    expect_error(CLOSE, 1, 3'd2, 500, "CLOSE while not idle");
    expect_error(MBIST_CTRL, 1, 3'd2, 1, "MBIST start while not idle");
    expect_reg(CLOSE, 224, "CLOSE after refused write");
    finish_phase("ahb not idle", 1, exact, 0);

    // the core in reset
    settle_point();
    rst_n = 1'b0;
    clocks(8);
    expect_error(WINDOW, 0, 3'd2, 0, "read with the core in reset");
    expect_error(WINDOW, 1, 3'd2, 20, "write with the core in reset");
    expect_error(COUNTERS, 0, 3'd2, 0, "counter with the core in reset");
    expect_reg(ID, ID_VALUE, "ID with the core in reset");
    read_reg(STATUS, data);
    if (!data[0]) begin
      fail($sformatf("STATUS %08h with the core in reset", data));
    end
    clocks(40);
    #(clock_period * 0.3);
    rst_n = 1'b1;
    forget_core_state();
    wait_core_running(40);
    expect_reg(WINDOW, 32, "WINDOW after the core reset");
    expect_reg(STATUS, 32'h2, "STATUS after the core reset");
  endtask

  function automatic logic [31:0] unmapped_offset(input int index);
    case (index)
      0: return 32'h024;
      1: return 32'h028;
      2: return 32'h02C;
      3: return 32'h038;
      4: return 32'h03C;
      5: return 32'h058;
      6: return 32'h05C;
      7: return 32'h0FC;
      8: return 32'h114;
      9: return 32'h118;
      10: return 32'h11C;
      11: return 32'h1F4;
      12: return 32'h200;
      13: return 32'h800;
      default: return 32'hFFC;
    endcase
  endfunction

  task automatic allow_trims(input int slope_most, input int offset_least);
    if (slope_most > trim_slope_most) trim_slope_most = slope_most;
    if (offset_least < trim_offset_least) trim_offset_least = offset_least;
  endtask

  task automatic test_mbist();
    bit exact;
    logic [31:0] data;
    bit [127:0] word;
    bring_up();
    word = {4{32'hC3A5_5A3C}};
    load_trim(0, 7, word);
    load_trim(5, 200, ~word);

    // refused start while enabled
    write_reg(REGION_EN, 1);
    expect_error(MBIST_CTRL, 1, 3'd2, 1, "MBIST start while enabled");
    write_reg(REGION_EN, 0);
    expect_reg(MBIST_STATUS, 0, "MBIST_STATUS after refused start");
    write_reg(TRIM_ADDR, {21'h0, 3'd0, 8'd7});
    write_reg(TRIM_READ, 1);
    expect_reg(TRIM_DATA0, 32'hC3A5_5A3C, "trim before MBIST");

    // start and busy period
    write_reg(MBIST_CTRL, 1);
    read_reg(MBIST_STATUS, data);
    if (!data[0]) begin
      fail($sformatf("MBIST_STATUS %08h just after the start", data));
    end
    expect_error(MBIST_CTRL, 1, 3'd2, 1, "MBIST start while busy");
    expect_error(REGION_EN, 1, 3'd2, 1, "REGION_EN while MBIST is busy");
    expect_error(TRIM_READ, 1, 3'd2, 1, "TRIM_READ while MBIST is busy");
    expect_error(TRIM_DATA3, 1, 3'd2, 1, "TRIM_DATA3 while MBIST is busy");
    expect_reg(REGION_EN, 0, "REGION_EN after refused write");
    read_reg(STATUS, data);
    if (!data[2]) begin
      fail($sformatf("STATUS %08h while MBIST is busy", data));
    end
    run_mbist_wait();
    expect_reg(MBIST_STATUS, 32'h2, "MBIST_STATUS when done");
    expect_reg(STATUS, 32'h2, "STATUS after MBIST");
    write_reg(TRIM_ADDR, {21'h0, 3'd0, 8'd7});
    write_reg(TRIM_READ, 1);
    for (int k = 0; k < 4; k++) begin
      expect_reg(TRIM_DATA0 + 4 * k, 0, "trim after MBIST");
    end
    write_reg(TRIM_ADDR, {21'h0, 3'd5, 8'd200});
    write_reg(TRIM_READ, 1);
    for (int k = 0; k < 4; k++) begin
      expect_reg(TRIM_DATA0 + 4 * k, 0, "trim after MBIST");
    end

    // traffic after MBIST
    load_column_trims(16, 8);
    configure(32, 128, 336, 1008, 32, 255);
    clear_counters();
    for (int region = 0; region < 8; region++) begin
      random_clusters(region, 300, 70, 255, 16, 10, 0, 30);
    end
    set_regions(8'hFF);
    clocks(60);

    // refused start while not idle
    write_reg(REGION_EN, 0);
    expect_error(MBIST_CTRL, 1, 3'd2, 1, "MBIST start while not idle");
    set_regions(8'hFF);
    finish_phase("after MBIST", 1, exact, 0);
    run_mbist();
    for (int region = 0; region < 8; region++) begin
      random_clusters(region, 200, 70, 0, 16, 10, 0, 0);
    end
    set_regions(8'hFF);
    finish_phase("after second MBIST", 1, exact);
  endtask

  task automatic run_mbist_wait();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      clocks(256);
      read_reg(MBIST_STATUS, status);
      polls++;
    end while ((status[0] || !status[1]) && polls < 200);
    if (status[0] || !status[1] || status[25:16] != 0) begin
      fail($sformatf("MBIST_STATUS %08h at the end", status));
    end
    foreach (trims[region, word]) begin
      trims[region][word] = '0;
      trim_known[region][word] = 1;
    end
    trim_slope_most = 0;
    trim_offset_least = 0;
  endtask

  // random start state
  task automatic random_start(input int cycles);
    int window;
    int max_age;
    int close;
    window = random.between(4, 64);
    max_age = random.between(32, 300);
    close = window + max_age + walk_correction(trim_slope_most, 1023) - trim_offset_least + PIPELINE_UNITS + random.below(200);
    configure(window, max_age, close, close + window + RELEASE_MARGIN + random.below(300), random.between(4, 80), 1023);
    clear_counters();
    for (int region = 0; region < 8; region++) begin
      random_clusters(region, cycles + 200, random.between(30, 100), 1023, random.between(0, 24), 20, 5, 30);
    end
    ready_percent = random.between(20, 100);
    set_regions(random.below(256));
    clocks(cycles);
  endtask

  task automatic check_reset_values(input string what);
    expect_reg(REGION_EN, 0, what);
    expect_reg(WINDOW, 32, what);
    expect_reg(MAX_AGE, 512, what);
    expect_reg(CLOSE, 1024, what);
    expect_reg(RELEASE, 1600, what);
    expect_reg(FLUSH, 64, what);
    expect_reg(TRIM_ADDR, 0, what);
    for (int k = 0; k < 4; k++) begin
      expect_reg(TRIM_DATA0 + 4 * k, 0, what);
    end
    expect_reg(MBIST_STATUS, 0, what);
    for (int region = 0; region < 8; region++) begin
      for (int k = 0; k < 5; k++) begin
        expect_reg(COUNTERS + 32'h20 * region + 4 * k, 0, what);
      end
    end
  endtask

  task automatic after_reset_traffic(input string phase, input bit read_counts);
    bit exact;
    configure(32, 128, 336, 1008, 32, 255);
    clear_counters();
    for (int region = 0; region < 8; region++) begin
      random_clusters(region, 200, 70, 255, 16, 15, 3, 30);
    end
    ready_percent = 80;
    set_regions(8'hFF);
    finish_phase(phase, 1, exact, read_counts);
  endtask

  int early_errors = 0;

  // the first access allowed after a reset, with the hclk edges at which the slave took its address phase
  task automatic first_access(input logic [31:0] address, input logic [31:0] expected, input int core_target,
                              input string what, output int fabric_index, output int core_index);
    logic [31:0] data;
    int response;
    int fabric_before;

    // a request made between edges goes out after the next edge and is taken at the one after
    do begin
      @(negedge hclk);
    end while (bus.released_edges < bus.RELEASE_EDGE - 2 ||
               (core_target > 0 && (edge_number < CORE_RELEASE_EDGE || core_open_edges < core_target - 2)));
    fabric_before = bus.released_edges;
    fork
      access(address, 0, 3'd2, 0, data, response);
      begin
        repeat (2) @(negedge hclk);
        core_index = core_open_edges;
      end
    join
    fabric_index = bus.launch_edge;
    if (fabric_index != fabric_before + 2) begin
      fail($sformatf("%s: bench started its access at fabric edge %0d, not %0d", what, fabric_index, fabric_before + 2));
    end

    // a core access may still answer ERROR within three hclk edges of the core reset ending
    if (response == AHB_ERROR && core_target > 0 && core_index < CORE_RELEASE_EDGE) begin
      early_errors++;
      return;
    end
    if (response != AHB_OKAY || data != expected) begin
      fail($sformatf("%s: %03h started at fabric edge %0d and core edge %0d answered %0d with %08h, expected %08h", what,
                     address, fabric_index, core_index, response, data, expected));
    end
  endtask

  task automatic expect_edge(input int index, input int wanted, input string what);
    if (index != wanted) begin
      fail($sformatf("%s: bench started its first access at edge %0d, not %0d", what, index, wanted));
    end
  endtask

  task automatic test_reset_core();
    bit [127:0] word;
    logic [31:0] data;
    int fabric_index;
    int core_index;
    bring_up();
    run_mbist();
    load_column_trims(32, 16);
    word = random_trim_word(32, 16);
    load_trim(6, 99, word);
    random_start(random.between(200, 600));

    // core reset in mid-traffic
    fork
      reset_pulse(1, 0);
      begin
        #(10.0);
        expect_reg(ID, ID_VALUE, "ID during the core reset");
        read_reg(STATUS, data);
        if (!data[0]) begin
          fail($sformatf("STATUS %08h during the core reset", data));
        end
      end
    join
    forget_core_state();
    first_access(WINDOW, 32, CORE_RELEASE_EDGE, "core reset", fabric_index, core_index);
    expect_edge(core_index, CORE_RELEASE_EDGE, "core reset");
    wait_core_running(40);
    expect_reg(STATUS, 32'h2, "STATUS after the core reset");
    check_reset_values("after the core reset");
    write_reg(TRIM_ADDR, {21'h0, 3'd6, 8'd99});
    write_reg(TRIM_READ, 1);
    for (int k = 0; k < 4; k++) begin
      expect_reg(TRIM_DATA0 + 4 * k, word[32 * k +: 32], "trim kept over the core reset");
    end
    after_reset_traffic("after the core reset", 0);

    reset_sweep(1, 0);
    after_reset_traffic("after the core reset sweep", 1);
  endtask

  task automatic test_reset_fabric();
    bit exact;
    logic [31:0] data;
    bring_up();
    run_mbist();
    load_column_trims(32, 16);
    configure(40, 128, 352, 1040, 24, 255);
    clear_counters();
    for (int region = 0; region < 8; region++) begin
      random_clusters(region, 3000, 70, 255, 16, 15, 3, 30);
    end
    ready_percent = 85;
    set_regions(8'hFF);
    clocks(300);

    // fabric reset under traffic
    reset_pulse(0, 1);
    first_status(32'h0, 32'h7, "fabric reset under traffic");
    expect_reg(ID, ID_VALUE, "ID after the fabric reset");
    expect_reg(WINDOW, 40, "WINDOW over the fabric reset");
    expect_reg(CLOSE, 352, "CLOSE over the fabric reset");
    expect_reg(REGION_EN, 32'hFF, "REGION_EN over the fabric reset");
    read_reg(STATUS, data);
    if (data[0] || data[1]) begin
      fail($sformatf("STATUS %08h during traffic after the fabric reset", data));
    end
    reset_sweep(0, 1);
    finish_phase("fabric resets under traffic", 1, exact);
    expect_reg(FLUSH, 24, "FLUSH over the fabric resets");

    // status copies at the first access after a fabric reset
    reset_pulse(0, 1);
    first_status(32'h2, 32'h7, "fabric reset while idle");
    write_reg(REGION_EN, 32'h0);
    settle_point();
    rst_n = 1'b0;
    clocks(8);
    reset_pulse(0, 1);
    first_status(32'h1, 32'h5, "fabric reset with the core in reset");
    expect_error(REGION_EN, 0, 3'd2, 0, "read with the core in reset");
    clocks(40);
    #(clock_period * 0.3);
    rst_n = 1'b1;
    forget_core_state();
    wait_core_running(40);
    write_reg(MBIST_CTRL, 32'h1);
    clocks(100);
    reset_pulse(0, 1);
    first_status(32'h6, 32'h7, "fabric reset during MBIST");
    read_reg(MBIST_STATUS, data);
    if (!data[0]) begin
      fail($sformatf("MBIST ended before the reads after the fabric reset (MBIST_STATUS %08h)", data));
    end
    expect_error(REGION_EN, 1, 3'd2, 32'h1, "REGION_EN while MBIST is busy");
    run_mbist_wait();
    expect_reg(STATUS, 32'h2, "STATUS after MBIST");
  endtask

  // STATUS read by the transfer taken at the edge where the fabric reset ends, and again two edges later
  task automatic first_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    int response;
    do begin
      @(negedge hclk);
    end while (bus.released_edges < bus.RELEASE_EDGE - 2);
    for (int read_index = 0; read_index < 2; read_index++) begin
      access(STATUS, 0, 3'd2, 0, data, response);
      if (bus.launch_edge != bus.RELEASE_EDGE + 2 * read_index) begin
        fail($sformatf("%s: bench's STATUS read %0d was taken at fabric edge %0d, not %0d", what, read_index + 1,
                       bus.launch_edge, bus.RELEASE_EDGE + 2 * read_index));
      end
      if (response != AHB_OKAY || (data & mask) != expected) begin
        fail($sformatf("%s: STATUS read at fabric edge %0d answered %0d with %08h, expected %08h in bits %08h", what,
                       bus.launch_edge, response, data, expected, mask));
      end
    end
  endtask

  task automatic test_reset_both();
    bit [127:0] word;
    int fabric_index;
    int core_index;
    bring_up();
    run_mbist();
    load_column_trims(32, 16);
    word = random_trim_word(32, 16);
    load_trim(1, 250, word);
    random_start(random.between(200, 600));

    reset_pulse(1, 1);
    forget_core_state();
    first_access(ID, ID_VALUE, 0, "both resets", fabric_index, core_index);
    expect_edge(fabric_index, bus.RELEASE_EDGE, "both resets");
    first_access(WINDOW, 32, CORE_RELEASE_EDGE, "both resets", fabric_index, core_index);
    wait_core_running(40);
    expect_reg(STATUS, 32'h2, "STATUS after both resets");
    check_reset_values("after both resets");
    write_reg(TRIM_ADDR, {21'h0, 3'd1, 8'd250});
    write_reg(TRIM_READ, 1);
    expect_reg(TRIM_DATA3, word[127:96], "trim kept over both resets");

    // both resets during MBIST
    write_reg(MBIST_CTRL, 1);
    clocks(random.between(10, 1500));
    reset_pulse(1, 1);
    forget_core_state();
    wait_core_running(40);
    expect_reg(MBIST_STATUS, 0, "MBIST_STATUS after a reset during MBIST");
    run_mbist();
    load_column_trims(32, 16);
    after_reset_traffic("after both resets", 0);

    reset_sweep(1, 1);
    after_reset_traffic("after the sweep of both resets", 1);
  endtask

  // reset sweep across a core access
  task automatic reset_sweep(input bit core, input bit fabric);
    logic [31:0] data;
    logic [31:0] previous_address;
    logic [31:0] expected;
    int response;
    real delay;
    bit write;
    int trim_address;
    int fabric_index;
    int core_index;
    int fall_edge;
    int pending;
    int ended;
    int late;
    int aborted;
    pending = 0;
    ended = 0;
    late = 0;
    aborted = 0;
    early_errors = 0;
    for (int step_index = 0; step_index < 28; step_index++) begin
      write = step_index % 2;
      if (core) begin
        write_reg(CLOSE, 1000 + step_index);
      end
      trim_address = random.below(2048);
      if (!core) begin
        read_reg(TRIM_ADDR, previous_address);
      end
      expected = core ? 1000 + step_index : config_close;
      delay = 1.25 * step_index + 0.07 * (step_index % 5);
      @(negedge hclk);
      fork
        begin
          access(write ? TRIM_ADDR : CLOSE, write, 3'd2, trim_address, data, response);
        end
        begin
          #(delay);
          reset_pulse(core, fabric);
        end
      join
      if (core) begin
        forget_core_state();
      end

      if (response == AHB_ABORTED) begin
        aborted++;
        if (!fabric) begin
          fail($sformatf("access with the core reset at +%0.2f ns was aborted", delay));
        end
      end else if (core) begin
        check_fall_answer(write ? "TRIM_ADDR write" : "CLOSE read", delay, response, write, data, expected, fall_edge);
        if (fall_edge > CORE_ERROR_EDGE) begin
          pending++;
        end else if (fall_edge > 0) begin
          late++;
        end else begin
          ended++;
        end
      end else if (response != AHB_OKAY) begin
        ended++;
        fail($sformatf("%s ended before the reset at +%0.2f ns answered %0d", write ? "write" : "read", delay, response));
      end else begin
        ended++;
        if (!write && data != expected) begin
          fail($sformatf("CLOSE read %0d before the reset at +%0.2f ns, expected %0d", data, delay, expected));
        end
      end

      first_access(CLOSE, core ? 1024 : config_close, core ? 1 + step_index % 4 : CORE_RELEASE_EDGE,
                   $sformatf("sweep step %0d", step_index), fabric_index, core_index);
      if (!core) begin
        expect_edge(fabric_index, bus.RELEASE_EDGE, $sformatf("sweep step %0d", step_index));
      end
      expect_reg(ID, ID_VALUE, $sformatf("ID after sweep step %0d", step_index));
      if (core) begin
        wait_core_running(40);
        check_sweep_core(step_index);
      end else begin
        read_reg(TRIM_ADDR, data);
        if (data != previous_address && !(write && data == trim_address)) begin
          fail($sformatf("TRIM_ADDR %03h after a fabric reset at +%0.2f ns (was %03h, written %03h)", data, delay,
                         previous_address, trim_address));
        end
        expect_reg(CLOSE, config_close, "CLOSE after a fabric reset");
      end
    end
    $display("reset sweep: %0d accesses ended before the reset, %0d by its fourth hclk edge, %0d after it, %0d were aborted",
             ended, late, pending, aborted);
    $display("reset sweep: %0d early accesses answered ERROR", early_errors);
  endtask

  task automatic check_sweep_core(input int step_index);
    expect_reg(CLOSE, 1024, $sformatf("CLOSE after sweep step %0d", step_index));
    expect_reg(TRIM_ADDR, 0, $sformatf("TRIM_ADDR after sweep step %0d", step_index));
  endtask

  task automatic test_aging();
    bit exact;
    int dt;
    int group;
    int column;
    int row;
    int ages[$];
    bring_up();
    run_mbist();

    // ages around the limit
    configure(255, 600, 992, 1904, 64, 4095);
    clear_counters();
    ages = '{-1, 0, 1, 599, 600, 601, -32768, 32767, 2000, -500, 500};
    for (int region = 0; region < 8; region++) begin
      foreach (ages[index]) begin
        traffic.next_anchor(region, column, row);
        traffic.hit(region, column, row, random.below(4096), 0, 0, ages[index] + region % 2);
      end
      traffic.hit(region, 5, 5, 100, 0, 0, 16, 1);
    end
    set_regions(8'hFF);
    wait_lanes(200);
    clocks(70);

    // widest window, chained merges
    for (int region = 0; region < 8; region++) begin
      traffic.next_anchor(region, column, row);
      traffic.pattern(region, column, row, traffic.doubled(4095, 160), 480);
      traffic.gap(region, 40);
      group = traffic.new_group();
      traffic.next_anchor(region, column, row);
      traffic.hit(region, column, row, 0, group, 300, 316);
      traffic.hit(region, column + 2, row, 0, group, 200, 316);
      traffic.hit(region, column + 2, row + 2, 0, group, 100, 316);
      traffic.hit(region, column, row + 2, 0, group, 0, 316);
      traffic.hit(region, column + 1, row, 0, group, 250, 316);
      traffic.hit(region, column + 2, row + 1, 0, group, 150, 316);
      traffic.hit(region, column + 1, row + 1, 0, group, 50, 316);
      traffic.gap(region, 40);
      traffic.next_anchor(region, column, row);
      traffic.pattern(region, column, row > 120 ? 120 : row, traffic.column_split(4095), 16);
      traffic.gap(region, 40);
      traffic.next_anchor(region, column, row);
      traffic.pattern(region, column, row > 120 ? 120 : row, traffic.chain(4095), 16);
      traffic.gap(region, 40);
      traffic.next_anchor(region, column, row);
      traffic.pattern(region, column, row, traffic.corners(4095), 16);
      traffic.gap(region, 40);

      // size and weight sum saturate
      traffic.next_anchor(region, column, row);
      group = traffic.new_group();
      for (int index = 0; index < 36; index++) begin
        traffic.hit(region, column + index % 2, row + (index / 2) % 2, 0, group, index % 3, 16);
      end
    end
    start_offer(8'hFF);
    finish_phase("aging window", 1, exact, 0);

    window_edges(255, 16);
    window_edges(129, 12);
    window_edges(50, 12);
    window_slots(40);
    heavy_clusters(24);
    late_merges(96);

    // largest walk corrections
    for (int region = 0; region < 8; region++) begin
      load_trim(region, 1 * 16, {8{8'd255, 8'h80}});
      load_trim(region, 2 * 16, {8{8'd255, 8'h7F}});
    end
    configure(255, 100, 4704, 5600, 64, 4095);
    for (int region = 0; region < 8; region++) begin
      for (int round = 0; round < 6; round++) begin
        group = traffic.new_group();
        row = round % 2 ? 1 : 5;
        dt = round == 0 ? 4095 : (round == 1 ? 0 : random.below(4096));
        traffic.hit(region, 1, row, dt, group, random.below(20), 16);
        traffic.hit(region, 2, row, dt, group, random.below(20), 16);
        traffic.hit(region, 1, row + 1, dt, group, random.below(20), 16);
        traffic.hit(region, 2, row + 1, dt, group, random.below(20), 16);
        traffic.hit(region, 2, row + 2, dt, group, random.below(20), 16);
        traffic.gap(region, 40);
      end
    end
    set_regions(8'hFF);
    finish_phase("aging corrections", 1, exact);
  endtask

  // second hits just inside and just outside the window of a slot opened behind ten others
  task automatic window_edges(input int window, input int waves);
    bit exact;
    int close;
    int group;
    int column;
    int row;
    int fillers;
    int offsets[8];
    close = (window + 900 + PIPELINE_UNITS + 7) / 8 * 8;
    configure(window, 900, close, release_for(close, window), 16, 0);
    for (int wave = 0; wave < waves; wave++) begin
      offsets = '{window + 1, window, -window - 1, -window, window + 1 + random.below(128), window + 1,
                  -window - 1 - random.below(128), window + 1};
      fillers = wave % 3 == 2 ? random.below(10) : 10;
      for (int region = 0; region < 8; region++) begin
        repeat (fillers) begin
          traffic.next_anchor(region, column, row);
          traffic.hit(region, column, row, random.below(4096), 0, 0, random.between(400, 463));
        end
        traffic.next_anchor(region, column, row);
        group = traffic.new_group();
        traffic.hit(region, column, row, 0, group, 0, random.between(400, 463));
        traffic.hit(region, column + 1, row, 0, group, offsets[(wave + region) % 8], 0);
        traffic.gap(region, 72 - fillers - 2);
      end
    end
    set_regions(8'hFF);
    finish_phase($sformatf("aging window edges %0d", window), 1, exact, 0);
  endtask

  // second hits on a window bound of the slot opened a dozen hits earlier, with the bound at 0 or 255
  // a second hit one unit beyond the window finds every slot taken, so the bench marks it as refused
  task automatic window_slots(input int window);
    bit exact;
    int close;
    int group;
    int pattern;
    int columns[SLOTS_BUILT];
    int rows[SLOTS_BUILT];
    int first_offsets[4];
    int second_offsets[4];
    close = (window + 900 + PIPELINE_UNITS + 7) / 8 * 8;
    configure(window, 900, close, release_for(close, window), 16, 0);
    first_offsets = '{254, 256, 255, 257};
    second_offsets = '{256 + window - 1, 256 + window, 255 - window, 256 - window};
    set_regions(8'hFF);
    for (int wave = 0; wave < 4; wave++) begin
      settle_point();
      group = traffic.new_group();
      traffic.group_time[group] = wrap24(now_time - window - 288) & 32'hFF_FF00;
      for (int region = 0; region < 8; region++) begin
        for (int slot = 0; slot < SLOTS_BUILT; slot++) begin
          columns[slot] = 1 + 4 * (slot % 4);
          rows[slot] = 8 + 4 * (slot / 4) + 32 * wave;
          traffic.hit(region, columns[slot], rows[slot], 0, group, first_offsets[(slot + wave) % 4], 0);
        end
        for (int slot = 0; slot < SLOTS_BUILT; slot++) begin
          pattern = (slot + wave) % 4;
          traffic.hit(region, columns[slot] + 1, rows[slot], 0, group, second_offsets[pattern], 0, 0,
                      pattern == 0 || pattern == 3);
        end
      end
      wait_lanes(1000);
      clocks(close / 16 + 40);
    end
    finish_phase($sformatf("aging window slots %0d", window), 1, exact, 0);
  endtask

  // weighted offset sums beyond 2^21, in 5 x 5 blocks eight pixels apart
  task automatic heavy_clusters(input int count);
    bit exact;
    int close;
    int spot;
    int column;
    int row;
    int group;
    int age;
    int start;
    int hits;
    close = (255 + 1600 + PIPELINE_UNITS + 7) / 8 * 8;
    configure(255, 1600, close, release_for(close, 255), 16, 4095);
    for (int region = 0; region < 8; region++) begin
      for (int index = 0; index < count; index++) begin
        spot = (index + 5 * region) % 32;
        column = (spot % 2) * 8;
        row = (spot / 2) * 8;
        group = traffic.new_group();
        age = random.between(520, 600);
        case (index % 4)
          0: begin
            block(region, column, row, 5, 0, random.between(1, 31), group, age, -255, 255, 4095);
          end
          1: begin
            block(region, column, row, 5, 0, random.between(36, 40), group, age, 225, 255, 0);
          end
          2: begin
            block(region, column, row, 5, 0, random.between(36, 40), group, age, -255, -225, 0);
          end
          default: begin
            // a later slot beside the first, merged into it by the hit between them
            start = random.between(200, 255);
            hits = random.between(8, 11);
            block(region, column, row, 2, 0, hits, group, age, -30, 30, 15);
            block(region, column + 3, row, 2, start, 28 - hits, group, age, start, 255 + start, 0);
            traffic.hit(region, column + 2, row + 2, 0, group, random.between(start, 255), age);
          end
        endcase
        traffic.gap(region, 30);
      end
    end
    set_regions(8'hFF);
    finish_phase("aging heavy clusters", 1, exact, 0);
  endtask

  // a light hit, a slot opened 256 to 510 units later with hits up to 765 units after the light one, and a hit between
  // t_c then lies up to 765 units after t_first, where the second quotient digit of the divider is three
  task automatic late_merges(input int count);
    bit exact;
    int close;
    int size;
    int dt_least;
    int dt_most;
    int first;
    int centre;
    int offset;
    int place;
    int across;
    int spot;
    pattern_hit_list hits;
    close = (255 + 1600 + PIPELINE_UNITS + 7) / 8 * 8;
    configure(255, 1600, close, release_for(close, 255), 16, 4095);
    for (int index = 0; index < count; index++) begin
      case (index % 8)
        3: begin
          size = random.between(11, 15);
          dt_least = 0;
          dt_most = 15;
        end
        7: begin
          size = index % 16 == 7 ? random.between(26, 30) : random.between(19, 20);
          dt_least = 0;
          dt_most = 0;
        end
        default: begin
          size = random.between(1, 6);
          dt_least = index % 3 == 2 ? 64 : 0;
          dt_most = index % 3 == 0 ? 511 : (index % 3 == 1 ? 63 : 2047);
        end
      endcase
      first = random.between(index % 8 == 5 ? 256 : 480, 510);
      centre = random.between(first, first + 255);

      // the light hit, the late slot snaking through a 3 x 5 block, then the hit between them
      hits.delete();
      hits.push_back(traffic.step(0, 0, 0, random.between(1024, 4095)));
      for (int hit_index = 0; hit_index < size; hit_index++) begin
        place = hit_index % 15;
        across = place / 5;
        offset = centre + random.between(-8, 8);
        offset = hit_index == 0 ? first : (offset < first ? first : (offset > first + 255 ? first + 255 : offset));
        hits.push_back(traffic.step(2 + across, across % 2 ? 4 - place % 5 : place % 5, offset,
                                    random.between(dt_least, dt_most)));
      end
      hits.push_back(traffic.step(1, 0, random.between(first - 255, 255), random.between(1024, 4095)));

      for (int region = 0; region < 8; region++) begin
        spot = (index + 5 * region) % 32;
        traffic.pattern(region, (spot % 2) * 8, (spot / 2) * 8, hits, 780);
        traffic.gap(region, 10);
      end
    end
    set_regions(8'hFF);
    finish_phase("aging late merges", 1, exact, 0);
  endtask

  // hits snaking through a block five rows high
  task automatic block(input int region, input int column, input int row, input int width, input int first_offset,
                       input int hits, input int group, input int age, input int offset_least, input int offset_most,
                       input int dt_most);
    int place;
    int across;
    int down;
    for (int index = 0; index < hits; index++) begin
      place = index % (5 * width);
      across = place / 5;
      down = across % 2 ? 4 - place % 5 : place % 5;
      traffic.hit(region, column + across, row + down, index == 0 ? 0 : random.below(dt_most + 1), group,
                  index == 0 ? first_offset : random.between(offset_least, offset_most), age);
    end
  endtask

  // slots whose t_first meets one hit, each a merge cycle for it, and a slot opened right before that hit with the
  // largest age, whose second hit comes right after it and waits in the hit queue for every stall cycle
  task automatic test_queue_wait();
    bit exact;
    bring_up();
    run_mbist();
    configure(32, 256, 416, 1088, 16, 0);
    clear_counters();
    set_regions(8'h01);
    for (int slots = 6; slots <= 8; slots++) begin
      for (int younger = 0; younger <= 2; younger++) begin
        late_member(slots, younger);
      end
    end
    finish_phase("queue wait", 1, exact);
  endtask

  // the first hit sets the group time to T(e) - 128 at its edge e, so the hit that meets every slot, at edge
  // e + slots + 1, has t0 = T(e + slots + 1) - 128
  task automatic late_member(input int slots, input int younger);
    int group;
    int meeting;
    int first;
    int found;
    bit whole;
    string seen;
    int corners[4][2];
    corners = '{'{2, 49}, '{4, 49}, '{2, 51}, '{4, 51}};
    meeting = 16 * (slots + 1);
    first = 16 * slots - 128 + 16 * younger;
    settle_point();
    output_words.delete();
    output_edges.delete();
    log_outputs = 1;
    group = traffic.new_group();
    for (int slot = 0; slot < slots; slot++) begin
      traffic.hit(0, corners[slot % 4][0], corners[slot % 4][1], 0, group, meeting + (slot < 4 ? -32 : 32), 128);
    end
    traffic.hit(0, 12, 100, 0, group, first, 128);
    traffic.hit(0, 3, 50, 0, group, meeting, 128);
    traffic.hit(0, 12, 101, 0, group, first + 32, 128);
    wait_lanes(100);
    clocks(1088 / 16 + 60);
    settle_point();
    log_outputs = 0;

    found = 0;
    whole = 0;
    seen = "";
    foreach (output_words[index]) begin
      if (output_words[index][22:19] == 12) begin
        found++;
        whole |= word_size(output_words[index]) == 2 && output_words[index][26:23] == 12 &&
                 output_words[index][40:27] == {7'd101, 7'd100};
        seen = {seen, "; ", describe(output_words[index])};
      end
    end
    if (found != 1 || !whole) begin
      fail($sformatf("queue wait, %0d slots, h2 age %0d: expected one cluster of two hits at (12,100) and (12,101), saw %0d%s",
                     slots, 256 - 16 * younger, found, seen));
    end
  endtask

  // single-hit clusters whose slots close long before the next hit, with cfg_release beyond the run, so that every
  // cluster keeps its reorder entry
  task automatic test_reorder_room();
    localparam int ENTRIES = SLOTS_BUILT + 16;
    bit exact;
    int group;
    bring_up();
    run_mbist();
    configure(0, 64, 192, 30000, 8, 0);

    // single opens far apart
    clear_counters();
    for (int index = 0; index < ENTRIES + 4; index++) begin
      spaced_single(index, index >= ENTRIES);
    end
    set_regions(8'h01);
    wait_lanes(2000);
    clocks(40);
    expect_room("reorder room, single opens", ENTRIES, 4);
    finish_phase("reorder room single opens", 1, exact);

    // two opens in consecutive cycles onto the last two entries
    clear_counters();
    for (int index = 0; index < ENTRIES - 2; index++) begin
      spaced_single(index, 0);
    end
    traffic.hit(0, 1, 120, 0, 0, 0, 8);
    traffic.hit(0, 5, 120, 0, 0, 0, 8);
    traffic.gap(0, 39);
    spaced_single(0, 1);
    set_regions(8'h01);
    wait_lanes(2000);
    clocks(40);
    expect_room("reorder room, consecutive opens", ENTRIES, 1);
    finish_phase("reorder room consecutive opens", 1, exact);

    // an open right after a merge that frees the last entry
    clear_counters();
    for (int index = 0; index < ENTRIES - 2; index++) begin
      spaced_single(index, 0);
    end
    group = traffic.new_group();
    traffic.hit(0, 1, 120, 0, group, 0, 8);
    traffic.hit(0, 3, 120, 0, group, 0, 8);
    traffic.hit(0, 2, 120, 0, group, 0, 8);
    traffic.hit(0, 9, 120, 0, 0, 0, 8);
    traffic.gap(0, 39);
    spaced_single(0, 1);
    set_regions(8'h01);
    wait_lanes(2000);
    clocks(40);
    expect_room("reorder room, open after a merge", ENTRIES + 2, 1);
    finish_phase("reorder room open after a merge", 1, exact);
  endtask

  task automatic spaced_single(input int index, input bit refuse);
    traffic.hit(0, (index % 4) * 4, (index / 4) * 4, 0, 0, 0, 8, 0, refuse);
    traffic.gap(0, 39);
  endtask

  task automatic expect_room(input string phase, input int placed, input int refused);
    int counts[5];
    read_counters(0, counts);
    if (counts[0] != placed || counts[3] != refused) begin
      fail($sformatf("%s: region 0 placed %0d and refused %0d hits, expected %0d and %0d with %0d reorder entries",
                     phase, counts[0], counts[3], placed, refused, SLOTS_BUILT + 16));
    end
  endtask

  // one single-hit cluster waits alone in the queue SRAM until it has waited cfg_flush cycles. All the while the
  // block is not idle: STATUS bit 1 stays low and a write of FLUSH ends with ERROR and changes nothing. The cluster
  // then leaves with an empty word in cl_data[127:64], no earlier than cfg_flush cycles after its hit was offered,
  // and idle follows.
  task automatic test_lone_flush();
    localparam int FLUSH_CYCLES = 600;
    // the hit's release (about 60 cycles at this cfg_release), the path to the queue and the flush write and read
    localparam int FLUSH_SLACK = 200;
    bit exact;
    int offered;
    int polls;
    int busy_reads;
    bit written;
    logic [31:0] status;
    bring_up();
    run_mbist();
    configure(32, 64, 224, release_for(224, 32), FLUSH_CYCLES, 0);
    clear_counters();
    output_words.delete();
    output_edges.delete();
    log_outputs = 1;
    traffic.hit(0, 4, 40, 0, 0, 0, 8);
    offered = edge_number;
    set_regions(8'h01);
    wait_lanes(100);
    set_regions(8'h00);

    // until the earliest edge at which the cluster may leave
    polls = 0;
    busy_reads = 0;
    written = 0;
    while (edge_number < offered + FLUSH_CYCLES - 40 && output_words.size() == 0) begin
      read_reg(STATUS, status);
      polls++;
      busy_reads += !status[1];
      if (status[1] && busy_reads == polls - 1) begin
        fail({$sformatf("lone flush: STATUS %08h shows idle at cycle %0d, %0d cycles after the hit was offered, ",
                        status, edge_number, edge_number - offered),
              $sformatf("while a single cluster waits for cfg_flush = %0d", FLUSH_CYCLES)});
      end
      // by now the cluster has long reached the queue
      if (!written && edge_number >= offered + FLUSH_CYCLES / 2) begin
        written = 1;
        expect_error(FLUSH, 1, 3'd2, 32'd16, "lone flush, FLUSH written while a single cluster waits");
        expect_reg(FLUSH, FLUSH_CYCLES, "lone flush, FLUSH after the refused write");
      end
      clocks(16);
    end
    if (!written || polls < 8) begin
      fail($sformatf("lone flush: only %0d STATUS reads in the wait, FLUSH %0swritten", polls, written ? "" : "not "));
    end
    $display("lone flush: %0d of %0d STATUS reads in the wait showed not idle", busy_reads, polls);

    while (edge_number < offered + FLUSH_CYCLES + FLUSH_SLACK && output_words.size() == 0) begin
      clocks(1);
    end
    if (output_words.size() != 1) begin
      fail($sformatf("lone flush: %0d clusters out by cycle %0d, expected the single one", output_words.size(),
                     edge_number));
    end else if (output_edges[0] < offered + FLUSH_CYCLES) begin
      fail($sformatf("lone flush: the single cluster left at cycle %0d, %0d cycles after its hit, before cfg_flush = %0d",
                     output_edges[0], output_edges[0] - offered, FLUSH_CYCLES));
    end else begin
      $display("lone flush: the single cluster left %0d cycles after its hit was offered", output_edges[0] - offered);
    end
    log_outputs = 0;
    finish_phase("lone flush", 1, exact);
  endtask

  // regions 0 to 5 fill every queue behind a stalled output, which stays stalled until the clusters held inside are
  // more than 2^23 units old; region 7 then makes four clusters while they drain, and regions 0 and 1 cluster once
  // more while bit 21 of the time base is set
  task automatic test_long_stall();
    localparam int STALL_CYCLES = 530288;
    // bit 21 of T(n) is set from edge 655,361 to edge 786,432, the first such span after the stall
    localparam int LATE_EDGE = 5 * 131072 + 1;
    localparam int LATE_CYCLES = 2000;
    bit exact;
    int counts[5];
    int held[6];
    int placed[8];
    int refused[8];
    int left[8];
    int held_total;
    int stall_start;
    int rise;
    int bound;
    int region;
    int first_new;
    int overtaken;
    watchdog_cycles = LATE_EDGE + 40000;
    bring_up();
    run_mbist();
    configure(0, 64, 192, 832, 8, 0);
    clear_counters();
    for (region = 0; region < 6; region++) begin
      repeat (640) begin
        traffic.cluster(region, 1, 0, 16, 0);
        traffic.gap(region, 4);
      end
    end
    set_regions(8'hBF);
    clocks(200);
    settle_point();
    ready_percent = 0;
    stall_start = edge_number;
    wait_lanes(4000);
    clocks(40);

    // clusters held inside
    held_total = 0;
    for (region = 0; region < 6; region++) begin
      read_counters(region, counts);
      held[region] = counts[0] - board.outputs[region];
      held_total += held[region];
      if (counts[3] == 0) begin
        fail($sformatf("region %0d refused nothing with the output stalled", region));
      end
    end
    $display("long stall: %0d clusters held in regions 0 to 5, %0d of them in region 0", held_total, held[0]);

    // no hits while the held clusters age
    clocks(stall_start + STALL_CYCLES - edge_number);
    settle_point();
    ready_percent = 100;
    rise = edge_number;
    output_words.delete();
    output_edges.delete();
    log_outputs = 1;
    repeat (4) begin
      traffic.cluster(7, 1, 0, 16, 0);
    end

    // every beat carries a cluster and one beat moves each cycle, and 64 cycles cover the way from a tile to the pins
    bound = held_total + 64;
    clocks(bound);
    settle_point();
    foreach (left[index]) begin
      left[index] = 0;
    end
    first_new = -1;
    overtaken = 0;
    foreach (output_words[index]) begin
      region = word_region(output_words[index]);
      left[region]++;
      if (region == 7 && first_new < 0) begin
        first_new = output_edges[index];
        overtaken = held_total - (left[0] + left[1] + left[2] + left[3] + left[4] + left[5]);
      end
    end
    for (region = 0; region < 6; region++) begin
      if (left[region] != held[region]) begin
        fail($sformatf("region %0d: %0d of %0d held clusters left within %0d cycles after cl_ready rose, expected all",
                       region, left[region], held[region], bound));
      end
    end
    if (overtaken > 0) begin
      fail($sformatf("region 7's first cluster left %0d cycles after cl_ready rose, with %0d held clusters still inside",
                     first_new - rise, overtaken));
    end

    // regions 0 to 5 and 7 take hits again; region 7's hits at the rise may have met the stall guard
    for (region = 0; region < 8; region++) begin
      if (region == 6) continue;
      read_counters(region, counts);
      placed[region] = counts[0];
      refused[region] = counts[3];
      traffic.cluster(region, 1, 0, 16, 0);
    end
    wait_lanes(200);
    clocks(40);
    for (region = 0; region < 8; region++) begin
      if (region == 6) continue;
      read_counters(region, counts);
      if (counts[0] != placed[region] + 1 || counts[3] != refused[region]) begin
        fail($sformatf("region %0d after the stall: placed %0d -> %0d, drop_full %0d -> %0d, expected its hit placed",
                       region, placed[region], counts[0], refused[region], counts[3]));
      end
    end
    finish_phase("long stall", 0, exact);
    log_outputs = 0;
    read_counters(7, counts);
    if (board.outputs[7] != counts[0] || counts[0] + counts[3] != 5) begin
      fail($sformatf("region 7 placed %0d and refused %0d of its 5 hits after the stall and sent %0d clusters, expected every placed one sent",
                     counts[0], counts[3], board.outputs[7]));
    end

    // regions 0 and 1 with bit 21 of the time base set
    configure(32, 128, 336, 1008, 32, 255);
    clear_counters();
    random_clusters(0, LATE_CYCLES, 70, 255, 16, 15, 4, 30);
    random_clusters(1, LATE_CYCLES, 70, 255, 16, 15, 4, 30);
    clocks(LATE_EDGE - edge_number);
    set_regions(8'h03);
    wait_lanes(20000);
    if (!now_time[21]) begin
      fail($sformatf("bit 21 of the time base was clear at cycle %0d, before regions 0 and 1 took their last hit",
                     edge_number));
    end
    finish_phase("long stall bit 21", 1, exact);
  endtask

  // rst_n falls at every clk edge of a REGION_EN write that crosses to the core
  task automatic test_reset_pending();
    logic [31:0] data;
    int response;
    int fabric_index;
    int core_index;
    int fall_edge;
    int pending;
    int ended;
    int late;
    real delay;
    bring_up();
    pending = 0;
    ended = 0;
    late = 0;
    for (int step_index = 0; step_index < 28; step_index++) begin
      delay = 1.0 * step_index;
      @(negedge hclk);
      fork
        access(REGION_EN, 1, 3'd2, 32'hA5, data, response);
        begin
          #(delay);
          reset_pulse(1, 0);
        end
      join
      forget_core_state();
      check_fall_answer("REGION_EN write", delay, response, 1, data, 0, fall_edge);
      if (fall_edge > CORE_ERROR_EDGE) begin
        pending++;
      end else if (fall_edge > 0) begin
        late++;
      end else begin
        ended++;
      end

      // regions stay disabled, and the next core access is carried out
      first_access(REGION_EN, 0, CORE_RELEASE_EDGE, $sformatf("REGION_EN after a reset at +%0.2f ns", delay),
                   fabric_index, core_index);
      clocks(100);
      expect_reg(REGION_EN, 0, $sformatf("REGION_EN 100 cycles after a reset at +%0.2f ns", delay));
    end
    $display("reset pending: %0d writes ended before the reset, %0d by its fourth hclk edge, %0d after it", ended, late,
             pending);
  endtask

  // watchdog, counted from the start of the test in progress
  realtime test_start = 0.0;

  initial begin
    #0.001;
    while ($realtime - test_start < watchdog_cycles * clock_period) begin
      #(1000.0 * clock_period);
    end
    fail($sformatf("watchdog: %s still running at %0t", test_name, $time));
    finish_run();
  end

  task automatic finish_run();
    int errors;
    errors = board.errors + bus.protocol_errors;
    $display("fastest cluster: %0d cycles after its release edge", board.fastest_release);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // a run names one test, or several joined by commas, which run in turn; each starts from its own power-up
  // reset, with the core's state and the bench's knobs forgotten in between
  task automatic between_tests();
    settle_point();
    rst_n = 1'b0;
    hresetn = 1'b0;
    clocks(8);
    forget_core_state();
    ready_percent = 100;
    count_acks = 0;
    count_window = 0;
    log_outputs = 0;
    watchdog_cycles = 60000;
  endtask

  task automatic run_test(input string name);
    $display("test %s seed %0d hclk offset %0.3f ns", name, seed, hclk_offset);
    case (name)
      "smoke": test_smoke();
      "throughput": test_throughput();
      "virus": test_virus();
      "bridges": test_bridges();
      "order": test_order();
      "backpressure": test_backpressure();
      "ahb": test_ahb();
      "mbist": test_mbist();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "aging": test_aging();
      "queue_wait": test_queue_wait();
      "reorder_room": test_reorder_room();
      "lone_flush": test_lone_flush();
      "long_stall": test_long_stall();
      "reset_pending": test_reset_pending();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string names[$];
    int from;
    #0.01;
    from = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        names.push_back(test_name.substr(from, index - 1));
        from = index + 1;
      end
    end
    foreach (names[index]) begin
      if (index > 0) begin
        between_tests();
      end
      test_start = $realtime;
      run_test(names[index]);
    end
    finish_run();
  end

endmodule
