module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int HUNG = 3;
  localparam int WAIT_LIMIT = 4000;
  localparam int RELEASE_EDGE = 4;
  localparam realtime LAUNCH_DELAY = 0.05;

  typedef enum int {IDLE, ADDRESS, DATA, ERROR_END} phase_t;

  // request taken at the next rising edge of hclk
  bit request = 0;
  logic [31:0] request_address = '0;
  bit request_write = 0;
  logic [2:0] request_size = 3'd2;
  logic [31:0] request_data = '0;
  bit done = 0;
  logic [31:0] done_data = '0;
  int done_response = OKAY;

  phase_t phase = IDLE;
  int waited = 0;
  int protocol_errors = 0;

  // edges since hresetn rose, the edge at which the slave took the last address phase, and when it ended
  int reset_edges = 0;
  int released_edges = 0;
  bit powered = 0;
  int launch_edge = 0;
  realtime launch_stamp = 0.0;
  realtime done_stamp = 0.0;

  assign hready = hreadyout;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  function automatic void finish(int response, logic [31:0] data);
    done_response = response;
    done_data = data;
    done = 1;
    done_stamp = $realtime;
    phase = IDLE;
  endfunction

  function automatic void check_reset_response();
    if (!hreadyout || hresp) begin
      protocol_errors++;
      if (protocol_errors <= 4) begin
        $display("BENCH FAIL: hreadyout %0b hresp %0b in the fabric reset at %0.1f ns", hreadyout, hresp, $realtime);
      end
    end
  endfunction

  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_edges++;
      released_edges = 0;

      // at power-up the synchroniser sees no falling edge, so the slave settles one edge later
      if (reset_edges > (powered ? 1 : 2)) begin
        check_reset_response();
      end
      if (phase != IDLE || request) begin
        request = 0;
        finish(ABORTED, '0);
      end
      hsel <= 1'b0;
      htrans <= 2'b00;
    end else begin
      reset_edges = 0;
      powered = 1;
      released_edges++;
      if (released_edges <= RELEASE_EDGE) begin
        check_reset_response();
      end
      if (released_edges < RELEASE_EDGE && hsel && htrans[1]) begin
        protocol_errors++;
        $display("BENCH FAIL: transfer offered at hclk edge %0d of the fabric reset", released_edges);
      end
      case (phase)
        IDLE: ;
        ADDRESS: begin
          if (hreadyout) begin
            hsel <= 1'b0;
            htrans <= 2'b00;
            hwdata <= request_write ? request_data : 32'h0;
            phase = DATA;
            waited = 0;
          end else if (++waited >= WAIT_LIMIT) begin
            finish(HUNG, '0);
          end
        end
        DATA: begin
          if (hresp && !hreadyout) begin
            phase = ERROR_END;
          end else if (hreadyout) begin
            if (hresp) begin
              protocol_errors++;
              $display("BENCH FAIL: one-cycle ERROR response at %03h", haddr);
              finish(ERROR, '0);
            end else begin
              finish(OKAY, hrdata);
            end
          end else begin
            if (++waited >= WAIT_LIMIT) begin
              finish(HUNG, '0);
            end
          end
        end
        default: begin
          if (!(hresp && hreadyout)) begin
            protocol_errors++;
            $display("BENCH FAIL: ERROR response at %03h is not two cycles long", haddr);
          end
          finish(ERROR, '0);
        end
      endcase
    end
  end

  // The address phase goes out just after an edge and is taken by the slave at the next one. A request made in
  // the same time step as the edge, such as the next access once the last has ended, still goes out there.
  always @(posedge hclk) begin
    #(LAUNCH_DELAY);

    // no address phase is taken before the edge where the fabric reset ends
    if (hresetn && phase == IDLE && request && released_edges + 1 >= RELEASE_EDGE) begin
      request = 0;
      launch_edge = released_edges + 1;
      launch_stamp = $realtime;
      hsel = 1'b1;
      haddr = request_address;
      htrans = 2'b10;
      hwrite = request_write;
      hsize = request_size;
      phase = ADDRESS;
      waited = 0;
    end
  end

endmodule
