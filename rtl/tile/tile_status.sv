module tile_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  cfg_region,
  input  logic [7:0]  cfg_window,
  input  logic [15:0] cfg_max_age,
  input  logic [15:0] cfg_close,
  input  logic [15:0] cfg_release,
  input  logic        cfg_block,
  input  logic        cfg_clear,
  input  logic        front_drop_pileup,
  input  logic        front_drop_age,
  input  logic        front_busy,
  input  logic        correct_busy,
  input  logic        cluster_placed,
  input  logic        cluster_drop_full,
  input  logic        cluster_idle,
  input  logic        close_valid,
  input  logic        reorder_empty,
  output logic [2:0]  cfg_region_q,
  output logic [7:0]  cfg_window_q,
  output logic [15:0] cfg_max_age_q,
  output logic [15:0] cfg_close_q,
  output logic [15:0] cfg_release_q,
  output logic        cfg_block_q,
  output logic [15:0] stat_placed,
  output logic [15:0] stat_drop_pileup,
  output logic [15:0] stat_drop_age,
  output logic [15:0] stat_drop_full,
  output logic [15:0] stat_clusters,
  output logic        stat_idle
);

  logic       cfg_clear_q;
  logic       quiet;
  logic [1:0] quiet_cycles;

  // configuration hold registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_region_q  <= '0;
      cfg_window_q  <= '0;
      cfg_max_age_q <= '0;
      cfg_close_q   <= '0;
      cfg_release_q <= '0;
      cfg_block_q   <= 1'b0;
      cfg_clear_q   <= 1'b0;
    end else begin
      cfg_region_q  <= cfg_region;
      cfg_window_q  <= cfg_window;
      cfg_max_age_q <= cfg_max_age;
      cfg_close_q   <= cfg_close;
      cfg_release_q <= cfg_release;
      cfg_block_q   <= cfg_block;
      cfg_clear_q   <= cfg_clear;
    end
  end

  // event counters
  tile_status_counter u_placed (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (cfg_clear_q),
    .pulse (cluster_placed),
    .count (stat_placed)
  );

  tile_status_counter u_drop_pileup (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (cfg_clear_q),
    .pulse (front_drop_pileup),
    .count (stat_drop_pileup)
  );

  tile_status_counter u_drop_age (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (cfg_clear_q),
    .pulse (front_drop_age),
    .count (stat_drop_age)
  );

  tile_status_counter u_drop_full (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (cfg_clear_q),
    .pulse (cluster_drop_full),
    .count (stat_drop_full)
  );

  tile_status_counter u_clusters (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (cfg_clear_q),
    .pulse (close_valid),
    .count (stat_clusters)
  );

  // idle
  // the units report their state with different lags, and a hit handed from
  // one unit to the next can be missed for a cycle, so idle is reported only
  // after four quiet cycles in a row.
  assign quiet = !front_busy && !correct_busy && cluster_idle && reorder_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
      stat_idle    <= 1'b0;
    end else begin
      if (!quiet) begin
        quiet_cycles <= '0;
      end else if (quiet_cycles != 2'd3) begin
        quiet_cycles <= quiet_cycles + 2'd1;
      end
      stat_idle <= quiet && (quiet_cycles == 2'd3);
    end
  end

endmodule
