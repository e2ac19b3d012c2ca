// APB bridge whose core registers load a cycle after the capture, at the edge that raises
// table_request, which leaves the table read a single cycle.
module apb_bridge (
  input  wire        apb_clock,
  input  wire        apb_reset_n,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  // byte address bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0] pwdata,
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,

  input  wire        core_clock,
  input  wire        core_reset_n,
  output reg         access_request,
  output wire        access_write,
  output wire [11:0] access_address,
  output wire [31:0] access_write_data,
  input  wire        access_done,
  input  wire        access_error,
  input  wire [31:0] access_read_data
);

  localparam APB_IDLE     = 2'd0;
  localparam APB_PENDING  = 2'd1;
  localparam APB_WAIT     = 2'd2;
  localparam APB_COMPLETE = 2'd3;

  localparam CORE_RESET_CHECK = 2'd0;
  localparam CORE_READY       = 2'd1;
  localparam CORE_BUSY        = 2'd2;
  localparam CORE_ACKNOWLEDGE = 2'd3;

  reg  [1:0]  apb_state;
  reg  [2:0]  request_age;
  reg         request;
  reg         held_write;
  reg  [9:0]  held_address;
  reg  [31:0] held_write_data;

  reg  [1:0]  core_state;
  reg         acknowledge_done;
  reg         acknowledge_refused;
  reg         core_write;
  reg  [9:0]  core_address;
  reg  [31:0] core_write_data;
  reg         response_error;
  reg  [31:0] response_data;

  wire core_ready;
  wire done_seen;
  wire refused_seen;
  wire request_seen;

  // synchronizers
  bit_synchronizer u_core_ready_synchronizer (
    .clock    (apb_clock),
    .data_in  (core_reset_n),
    .data_out (core_ready)
  );

  bit_synchronizer u_done_synchronizer (
    .clock    (apb_clock),
    .data_in  (acknowledge_done),
    .data_out (done_seen)
  );

  bit_synchronizer u_refused_synchronizer (
    .clock    (apb_clock),
    .data_in  (acknowledge_refused),
    .data_out (refused_seen)
  );

  bit_synchronizer u_request_synchronizer (
    .clock    (core_clock),
    .data_in  (request),
    .data_out (request_seen)
  );

  // APB side: hold the access
  // The access is loaded from the bus as the request rises, not in the setup
  // phase, because a request left over from before an APB reset may not yet
  // have been taken by the core side. psel must still be high, so an access
  // that the requester dropped in the APB reset is never raised.
  wire apb_capture;
  wire request_raise;
  wire request_answered;

  assign apb_capture = (apb_state == APB_IDLE) & psel & ~penable;
  assign request_raise = (apb_state == APB_PENDING) & psel & core_ready
                       & ~request & ~done_seen & ~refused_seen;

  always @(posedge apb_clock) begin
    if (request_raise) begin
      held_write <= pwrite;
      held_address <= paddr[11:2];
      held_write_data <= pwdata;
    end
  end

  // APB side: request
  // The request has no APB reset and falls once the core side answers it. A
  // core reset seen after the request has been up for three cycles also drops
  // it, because that reset began after the core saw the request, so the core
  // cannot perform it afterwards. An earlier sample could show a reset that
  // the request outlives.
  assign request_answered = done_seen | refused_seen | (~core_ready & request_age[2]);

  always @(posedge apb_clock) begin
    if (request_raise)
      request <= 1'b1;
    else if (request_answered)
      request <= 1'b0;
  end

  // Cycles the request has been up, as a thermometer code. Every cycle of an
  // APB reset counts, which clears a request left unknown at power-up while
  // both domains are in reset.
  always @(posedge apb_clock) begin
    if (apb_reset_n && !request)
      request_age <= 3'b000;
    else
      request_age <= {request_age[1:0], 1'b1};
  end

  // APB side: handshake and response
  always @(posedge apb_clock) begin
    if (!apb_reset_n) begin
      apb_state <= APB_IDLE;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      case (apb_state)
        // An access phase without a setup phase seen began in the APB reset
        // and is answered with an error, without reaching the core.
        APB_IDLE: begin
          if (apb_capture) begin
            apb_state <= APB_PENDING;
          end else if (psel && penable) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            apb_state <= APB_COMPLETE;
          end
        end

        // Wait for the request and both acknowledges to be low. A request
        // abandoned by an APB reset is answered and dropped first.
        APB_PENDING: begin
          if (!core_ready) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            apb_state <= APB_COMPLETE;
          end else if (request_raise) begin
            apb_state <= APB_WAIT;
          end
        end

        APB_WAIT: begin
          if (done_seen) begin
            pready <= 1'b1;
            pslverr <= response_error;
            prdata <= (held_write | response_error) ? 32'd0 : response_data;
            apb_state <= APB_COMPLETE;
          end else if (request_answered) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            apb_state <= APB_COMPLETE;
          end
        end

        default: begin
          pready <= 1'b0;
          pslverr <= 1'b0;
          prdata <= 32'd0;
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // core side: take the held access
  wire core_capture;

  assign core_capture = (core_state == CORE_READY) & request_seen;

  always @(posedge core_clock) begin
    if (access_request) begin
      core_write <= held_write;
      core_address <= held_address;
      core_write_data <= held_write_data;
    end
  end

  // The bridge keeps these stable until the next access, and the register
  // file relies on that for its later pipeline stages.
  assign access_write = core_write;
  assign access_address = {core_address, 2'b00};
  assign access_write_data = core_write_data;

  // core side: response registers
  always @(posedge core_clock) begin
    if (access_done) begin
      response_error <= access_error;
      response_data <= access_read_data;
    end
  end

  // core side: handshake
  always @(posedge core_clock) begin
    if (!core_reset_n)
      access_request <= 1'b0;
    else
      access_request <= core_capture;
  end

  // A request already high in the first cycle after reset may predate the
  // reset, so it is refused without reaching the register file.
  always @(posedge core_clock) begin
    if (!core_reset_n) begin
      core_state <= CORE_RESET_CHECK;
      acknowledge_done <= 1'b0;
      acknowledge_refused <= 1'b0;
    end else begin
      case (core_state)
        CORE_RESET_CHECK: begin
          if (request_seen) begin
            acknowledge_refused <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end else begin
            core_state <= CORE_READY;
          end
        end

        CORE_READY: begin
          if (request_seen)
            core_state <= CORE_BUSY;
        end

        // Every access taken is acknowledged, because the request stays up
        // until it is answered.
        CORE_BUSY: begin
          if (access_done) begin
            acknowledge_done <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end
        end

        default: begin
          if (!request_seen) begin
            acknowledge_done <= 1'b0;
            acknowledge_refused <= 1'b0;
            core_state <= CORE_READY;
          end
        end
      endcase
    end
  end

endmodule
