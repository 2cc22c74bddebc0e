module tp_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       request,
  input  logic [9:0] engine_done,
  input  logic [9:0] engine_fail,
  output logic       start,
  output logic       busy,
  output logic       done,
  output logic [9:0] fail
);

  // start reaches the last engine nine edges after this register, and its
  // done flag is registered here once more, so the flags are ignored for
  // eleven cycles after start
  localparam logic [3:0] SETTLE_CYCLES = 4'd11;

  logic [3:0] settle;
  logic       all_done;
  logic       finished;

  assign finished = busy && (settle == '0) && all_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start    <= 1'b0;
      busy     <= 1'b0;
      done     <= 1'b0;
      settle   <= '0;
      all_done <= 1'b0;
      fail     <= '0;
    end else begin
      start    <= request;
      busy     <= request || (busy && !finished);
      done     <= !request && (done || finished);
      settle   <= request ? SETTLE_CYCLES : settle - 4'(settle != '0);
      all_done <= &engine_done;
      fail     <= engine_fail;
    end
  end

endmodule
