module tp_ahb (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] answer_data,
  input  logic        answer_error,

  input  logic        core_idle,
  input  logic        core_mbist_busy
);

  typedef enum logic [2:0] {
    READY,
    ERROR_FIRST,
    ERROR_SECOND,
    CORE_START,
    CORE_WAIT
  } state_t;

  localparam logic [31:0] IDENTIFIER = 32'h4D54_5001;

  state_t      state;
  logic        running;
  logic        core_lost;
  logic        core_up;
  logic        acknowledge_sync;
  logic        idle_sync;
  logic        mbist_busy_sync;

  logic        transfer;
  logic [9:0]  word;
  logic        word_access;
  logic        fabric_register;
  logic        core_read_write;
  logic        core_write_only;
  logic        core_read_only;
  logic        core_register;

  // synchroniser of the core's state
  // no reset, so the copies follow the core through a fabric reset and hold
  // its state for a transfer at the edge where that reset ends. The core reset
  // is not aligned to hclk and reaches them only as data.
  sync_2ff_noreset #(
    .WIDTH(4)
  ) u_core_state_sync (
    .clk (hclk),
    .d   ({core_rst_n, acknowledge, core_idle, core_mbist_busy}),
    .q   ({core_up, acknowledge_sync, idle_sync, mbist_busy_sync})
  );

  // one edge after the reset synchroniser, so the first transfer is taken at the fourth edge
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // core_rst_n falls at any time against hclk, so only its synchronised copy
  // is read here. The core keeps its last answer over its reset, so an answer
  // taken before the copy falls is still whole.
  assign core_lost = !core_up;

  // address decode
  assign transfer        = running && hsel && htrans[1] && hready;
  assign word            = haddr[11:2];
  assign word_access     = (hsize == 3'd2) && (haddr[1:0] == 2'd0);
  assign fabric_register = (word == 10'd0) || (word == 10'd1);
  assign core_read_write = (word == 10'd2) || ((word >= 10'd4) && (word <= 10'd8))
                        || (word == 10'd12) || ((word >= 10'd16) && (word <= 10'd19));
  assign core_write_only = (word == 10'd3) || (word == 10'd13) || (word == 10'd20);
  assign core_read_only  = (word == 10'd21) || ((word[9:6] == 4'd1) && (word[2:0] <= 3'd4));
  assign core_register   = core_read_write || core_write_only || (core_read_only && !hwrite);

  // transfer state and response
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state           <= READY;
      hreadyout       <= 1'b1;
      hresp           <= 1'b0;
      hrdata          <= '0;
      request         <= 1'b0;
      request_address <= '0;
      request_write   <= 1'b0;
      request_data    <= '0;
    end else begin
      case (state)
        CORE_START: begin
          if (core_lost) begin
            state   <= ERROR_FIRST;
            hresp   <= 1'b1;
            request <= 1'b0;
          end else if (!acknowledge_sync) begin
            state        <= CORE_WAIT;
            request      <= 1'b1;
            request_data <= hwdata;
          end
        end
        CORE_WAIT: begin
          if (core_lost) begin
            state   <= ERROR_FIRST;
            hresp   <= 1'b1;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            if (answer_error) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state     <= READY;
              hreadyout <= 1'b1;
              hrdata    <= answer_data;
            end
          end
        end
        ERROR_FIRST: begin
          state     <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        default: begin
          state     <= READY;
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          if (transfer) begin
            if (!word_access || !(fabric_register && !hwrite) && !core_register) begin
              state     <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
            end else if (fabric_register) begin
              hrdata <= (word == 10'd0) ? IDENTIFIER : {29'd0, mbist_busy_sync, idle_sync, !core_up};
            end else begin
              state           <= CORE_START;
              hreadyout       <= 1'b0;
              request_address <= word;
              request_write   <= hwrite;
            end
          end
        end
      endcase
    end
  end

endmodule
