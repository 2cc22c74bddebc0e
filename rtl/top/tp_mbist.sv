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

  logic finished;

  // engines clear their done flags at the edge after start, so the flags are
  // not looked at in the start cycle
  assign finished = busy && !start && (&engine_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      busy  <= 1'b0;
      done  <= 1'b0;
    end else begin
      start <= request;
      busy  <= request || (busy && !finished);
      done  <= !request && (done || finished);
    end
  end

  assign fail = engine_fail;

endmodule
