// APB bridge and register file for the table read multicycle proof
module table_read_multicycle (
  input  wire         apb_clock,
  input  wire         apb_reset_n,
  input  wire         core_clock,
  input  wire         core_reset_n,
  input  wire         test_mode,

  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [11:0]  paddr,
  input  wire [31:0]  pwdata,

  input  wire [5:0]   frame_lock,
  input  wire [5:0]   multiframe_lock,
  input  wire [5:0]   aligned,
  input  wire [119:0] group_number,
  input  wire [47:0]  instance_number,
  input  wire [5:0]   calendar_in_use,
  input  wire [5:0]   switch_request,
  input  wire [47:0]  fill,
  input  wire [5:0]   crc_error,
  input  wire [5:0]   lane_error,
  input  wire [5:0]   lock_lost,
  input  wire         conflict,
  input  wire [5:0]   skew_overflow,
  input  wire [5:0]   underflow,
  input  wire [5:0]   overflow,
  input  wire         swap_done,
  input  wire         swap_pending,
  input  wire [19:0]  swap_group,
  input  wire [31:0]  table_read_data,
  input  wire         mbist_running,
  input  wire         mbist_done,
  input  wire         mbist_finished,
  input  wire         mbist_pass,
  input  wire [11:0]  mbist_fail
);

  wire        access_request;
  wire        access_write;
  wire [11:0] access_address;
  wire [31:0] access_write_data;
  wire        access_done;
  wire        access_error;
  wire [31:0] access_read_data;
  wire        table_request;

  apb_bridge u_apb_bridge (
    .apb_clock         (apb_clock),
    .apb_reset_n       (apb_reset_n),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (),
    .pready            (),
    .pslverr           (),
    .core_clock        (core_clock),
    .core_reset_n      (core_reset_n),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  register_file u_register_file (
    .clock                  (core_clock),
    .reset_n                (core_reset_n),
    .test_mode              (test_mode),
    .access_request         (access_request),
    .access_write           (access_write),
    .access_address         (access_address),
    .access_write_data      (access_write_data),
    .access_done            (access_done),
    .access_error           (access_error),
    .access_read_data       (access_read_data),
    .rounds_per_overhead    (),
    .frame_lock             (frame_lock),
    .multiframe_lock        (multiframe_lock),
    .aligned                (aligned),
    .group_number           (group_number),
    .instance_number        (instance_number),
    .calendar_in_use        (calendar_in_use),
    .switch_request         (switch_request),
    .fill                   (fill),
    .crc_error              (crc_error),
    .lane_error             (lane_error),
    .lock_lost              (lock_lost),
    .conflict               (conflict),
    .skew_overflow          (skew_overflow),
    .underflow              (underflow),
    .overflow               (overflow),
    .swap_done              (swap_done),
    .swap_pending           (swap_pending),
    .swap_group             (swap_group),
    .swap_request           (),
    .swap_request_group     (),
    .table_request          (table_request),
    .table_write            (),
    .table_index            (),
    .table_active_copy      (),
    .table_write_data       (),
    .table_read_data        (table_read_data),
    .mbist_start            (),
    .mbist_running          (mbist_running),
    .mbist_done             (mbist_done),
    .mbist_finished         (mbist_finished),
    .mbist_pass             (mbist_pass),
    .mbist_fail             (mbist_fail),
    .status_frame_lock      (),
    .status_multiframe_lock (),
    .status_interrupt       ()
  );

  // previous core cycle
  wire       core_capture = u_apb_bridge.core_capture;
  wire [9:0] core_address = u_apb_bridge.core_address;

  reg       reset_seen = 1'b0;
  reg       capture_before;
  reg [9:0] address_before;

  // Nothing is assumed about either reset. The assertions start at the first core edge that
  // sees core_reset_n low, so the state before it may be anything.
  always @(posedge core_clock) begin
    if (!core_reset_n)
      reset_seen <= 1'b1;
    capture_before <= core_capture;
    address_before <= core_address;
  end

  // The assertions are checked at every solver step, not only at core edges. Every term comes
  // from core registers, so they hold between edges as well, and a core clock that stands still
  // cannot carry an unreachable state into the induction.
  always @(*) begin
    if (reset_seen) begin
      capture_spacing: assert (!(capture_before && core_capture));
      request_after_capture: assert (!access_request || capture_before);
      table_read_stable: assert (!table_request || core_address == address_before);
      table_read_reached: cover (table_request && !access_write);
    end
  end

endmodule
