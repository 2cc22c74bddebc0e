module tp_region #(
  parameter int REGION = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ack_rst_n,
  input  logic         scan_en,

  input  logic         mx_valid,
  input  logic [39:0]  mx_hit,
  output logic         mx_ack,

  output logic         tile_in_valid,
  output logic [55:0]  tile_in_hit,
  input  logic         tile_in_ready,
  input  logic         tile_in_stall,
  input  logic [15:0]  stat_placed,
  input  logic [15:0]  stat_drop_pileup,
  input  logic [15:0]  stat_drop_age,
  input  logic [15:0]  stat_drop_full,
  input  logic [15:0]  stat_clusters,
  input  logic         stat_idle,
  output logic [7:0]   cfg_window,
  output logic [15:0]  cfg_max_age,
  output logic [15:0]  cfg_close,
  output logic [15:0]  cfg_release,
  output logic         cfg_clear,

  input  logic         bus_update_in,
  input  logic [7:0]   bus_enable_in,
  input  logic [7:0]   bus_window_in,
  input  logic [15:0]  bus_max_age_in,
  input  logic [15:0]  bus_close_in,
  input  logic [15:0]  bus_release_in,
  input  logic         bus_clear_in,
  input  logic         bus_trim_valid_in,
  input  logic         bus_trim_write_in,
  input  logic [2:0]   bus_trim_region_in,
  input  logic [7:0]   bus_trim_word_in,
  input  logic [2:0]   bus_counter_region_in,
  input  logic [2:0]   bus_counter_index_in,
  output logic         bus_update_out,
  output logic [7:0]   bus_enable_out,
  output logic [7:0]   bus_window_out,
  output logic [15:0]  bus_max_age_out,
  output logic [15:0]  bus_close_out,
  output logic [15:0]  bus_release_out,
  output logic         bus_clear_out,
  output logic         bus_trim_valid_out,
  output logic         bus_trim_write_out,
  output logic [2:0]   bus_trim_region_out,
  output logic [7:0]   bus_trim_word_out,
  output logic [2:0]   bus_counter_region_out,
  output logic [2:0]   bus_counter_index_out,

  input  logic [15:0]  counter_in,
  output logic [15:0]  counter_out,
  input  logic         idle_in,
  output logic         idle_out,

  input  logic [127:0] trim_write_data_in,
  output logic [127:0] trim_write_data_out,
  input  logic         read_valid_in,
  input  logic [127:0] read_word_in,
  output logic         read_valid_out,
  output logic [127:0] read_word_out,

  input  logic         mbist_start_in,
  output logic         mbist_start_out,
  output logic         mbist_done,
  output logic         mbist_fail
);

  logic         hit_clock;

  logic         enable;
  logic         trim_take;
  logic         ack_next;
  logic         in_ready_q;
  logic         stall_q;

  logic         hit_valid;
  logic         hit_was_valid;
  logic [39:0]  hit;

  logic         trim_cycle;
  logic         trim_cycle_write;
  logic [7:0]   trim_cycle_word;

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [7:0]   local_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;

  logic         engine_rst_n;
  logic         engine_busy;
  logic         engine_enable;
  logic         engine_write;
  logic [7:0]   engine_address;
  logic         engine_polarity;

  logic [15:0]  counter_selected;
  logic [15:0]  counter_passed;
  logic         static_clock;
  logic         trim_clock;
  logic         trim_read_strobe;
  logic         read_clock;

  // configuration bus stage, static fields load on an update pulse.
  // The bus is registered in every column, so no path of it spans more than
  // one column pitch; column r sees a pulse r + 1 cycles after the core-side
  // register, and pulses keep their spacing from column to column.
  clock_gate u_static_gate (
    .clk         (clk),
    .enable      (bus_update_in || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (static_clock)
  );

  always_ff @(posedge static_clock) begin
    if (!rst_n) begin
      bus_enable_out  <= 8'd0;
      bus_window_out  <= 8'd32;
      bus_max_age_out <= 16'd512;
      bus_close_out   <= 16'd1024;
      bus_release_out <= 16'd1600;
    end else begin
      bus_enable_out  <= bus_enable_in;
      bus_window_out  <= bus_window_in;
      bus_max_age_out <= bus_max_age_in;
      bus_close_out   <= bus_close_in;
      bus_release_out <= bus_release_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_update_out         <= 1'b0;
      bus_clear_out          <= 1'b0;
      bus_trim_valid_out     <= 1'b0;
      bus_trim_write_out     <= 1'b0;
      bus_trim_region_out    <= '0;
      bus_trim_word_out      <= '0;
    end else begin
      bus_update_out         <= bus_update_in;
      bus_clear_out          <= bus_clear_in;
      bus_trim_valid_out     <= bus_trim_valid_in;
      bus_trim_write_out     <= bus_trim_write_in;
      bus_trim_region_out    <= bus_trim_region_in;
      bus_trim_word_out      <= bus_trim_word_in;
    end
  end

  // trim write data, taken the cycle before this column's region writes
  // its SRAM
  clock_gate u_trim_gate (
    .clk         (clk),
    .enable      ((bus_trim_valid_out && bus_trim_write_out) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (trim_clock)
  );

  always_ff @(posedge trim_clock) begin
    if (!rst_n) begin
      trim_write_data_out <= '0;
    end else begin
      trim_write_data_out <= trim_write_data_in;
    end
  end

  assign enable    = bus_enable_out[REGION];
  assign trim_take = bus_trim_valid_out && (bus_trim_region_out == 3'(REGION));

  // acknowledge
  assign ack_next = enable && in_ready_q && !stall_q && !trim_take && !engine_busy;

  // mx_ack has a reset of its own that asserts with rst_n, because the column
  // reset reaches this region three edges later.
  always_ff @(posedge clk) begin
    if (!ack_rst_n) begin
      mx_ack <= 1'b0;
    end else begin
      mx_ack <= ack_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q       <= 1'b0;
      stall_q          <= 1'b0;
      hit_valid        <= 1'b0;
      hit_was_valid    <= 1'b0;
      trim_cycle       <= 1'b0;
      trim_cycle_write <= 1'b0;
      trim_cycle_word  <= '0;
      trim_read_strobe <= 1'b0;
    end else begin
      in_ready_q       <= tile_in_ready;
      stall_q          <= tile_in_stall;
      hit_valid        <= mx_valid && mx_ack;
      hit_was_valid    <= hit_valid;
      trim_cycle       <= trim_take;
      trim_cycle_write <= bus_trim_write_out;
      trim_cycle_word  <= bus_trim_word_out;
      trim_read_strobe <= trim_cycle && !trim_cycle_write;
    end
  end

  // hit register (E0)
  clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (mx_ack || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hit_clock)
  );

  always_ff @(posedge hit_clock) begin
    if (!rst_n) begin
      hit <= '0;
    end else begin
      hit <= mx_hit;
    end
  end

  // trim SRAM port
  // the port address passes one mux only, because the matrix leaves 350 ps
  // from the pins to the SRAM. Every select and enable comes from a register.
  assign local_address   = engine_busy ? engine_address : trim_cycle_word;
  assign sram_address    = mx_ack ? mx_hit[10:3] : local_address;
  assign sram_enable     = mx_ack || trim_cycle || engine_enable;
  assign sram_write      = (trim_cycle && trim_cycle_write) || (engine_enable && engine_write);
  assign sram_write_data = engine_busy ? {128{engine_polarity}} : trim_write_data_out;

  trim_sram u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // tile input, lane selected in the SRAM read cycle (E1)
  assign tile_in_valid = hit_valid;
  assign tile_in_hit   = {sram_read_data[16*hit[2:0] +: 16], hit};

  // trim read-back chain toward the configuration block: in the cycle of its
  // strobe a column puts its SRAM word on the chain, otherwise it passes the
  // word of its eastern neighbour. The last word stays on the chain until the
  // next read-back, so the core-side staging register may take it late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_out <= 1'b0;
    end else begin
      read_valid_out <= trim_read_strobe || read_valid_in;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (trim_read_strobe || read_valid_in || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      read_word_out <= '0;
    end else if (trim_read_strobe) begin
      read_word_out <= sram_read_data;
    end else begin
      read_word_out <= read_word_in;
    end
  end

  // memory test
  // start passes one register per region along the strip, and the engine
  // takes a reset register of its own beside it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_rst_n    <= 1'b0;
      mbist_start_out <= 1'b0;
    end else begin
      engine_rst_n    <= 1'b1;
      mbist_start_out <= mbist_start_in;
    end
  end

  tp_mbist_engine #(
    .ADDRESS_WIDTH (8),
    .DATA_WIDTH    (128)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (engine_rst_n),
    .scan_en   (scan_en),
    .start     (mbist_start_out),
    .read_data (sram_read_data),
    .busy      (engine_busy),
    .enable    (engine_enable),
    .write     (engine_write),
    .address   (engine_address),
    .polarity  (engine_polarity),
    .done      (mbist_done),
    .fail      (mbist_fail)
  );

  // read-back and idle chains toward the west end
  always_comb begin
    case (bus_counter_index_out)
      3'd0:    counter_selected = stat_placed;
      3'd1:    counter_selected = stat_drop_pileup;
      3'd2:    counter_selected = stat_drop_age;
      3'd3:    counter_selected = stat_drop_full;
      3'd4:    counter_selected = stat_clusters;
      default: counter_selected = 16'd0;
    endcase
  end

  // counter select and chain
  // both are registered in every column, since the chain through four columns as wires missed the
  // period by up to 1.6 ns once placed; a read passes 2 c + 2 registers in column c, within the
  // configuration's wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_counter_region_out <= '0;
      bus_counter_index_out  <= '0;
    end else begin
      bus_counter_region_out <= bus_counter_region_in;
      bus_counter_index_out  <= bus_counter_index_in;
    end
  end

  assign counter_passed = (bus_counter_region_out == 3'(REGION)) ? counter_selected : counter_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_out <= '0;
    end else begin
      counter_out <= counter_passed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_out <= 1'b0;
    end else begin
      idle_out <= idle_in && stat_idle && !enable && !mx_ack && !hit_valid && !hit_was_valid;
    end
  end

  // tile configuration
  assign cfg_window  = bus_window_out;
  assign cfg_max_age = bus_max_age_out;
  assign cfg_close   = bus_close_out;
  assign cfg_release = bus_release_out;
  assign cfg_clear   = bus_clear_out;

  // read-backs are one at a time, so a strobe never meets a word passing
  // from the east
  one_word: assert property (@(posedge clk) disable iff (!rst_n) !(trim_read_strobe && read_valid_in));

endmodule
