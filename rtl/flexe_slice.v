// FlexE receive slice: six instances on twelve lanes, deskew banks and slot crossbar
module flexe_slice #(
  parameter DESKEW_DEPTH = 256
) (
  // core clock and reset
  input  wire          core_clk,
  input  wire          core_rst_n,

  // ingress
  input  wire [11:0]   rx_valid,
  input  wire [791:0]  rx_block,

  // egress
  input  wire          tx_strobe,
  output wire [11:0]   tx_valid,
  output wire          tx_overhead,
  output wire [791:0]  tx_block,

  // APB
  input  wire          apb_clk,
  input  wire          apb_rst_n,
  input  wire          apb_psel,
  input  wire          apb_penable,
  input  wire          apb_pwrite,
  input  wire [11:0]   apb_paddr,
  input  wire [31:0]   apb_pwdata,
  output wire [31:0]   apb_prdata,
  output wire          apb_pready,
  output wire          apb_pslverr,

  // status
  output wire [5:0]    status_frame_lock,
  output wire [5:0]    status_multiframe_lock,
  output wire          status_conflict,
  output wire          status_interrupt,

  // test
  input  wire          scan_clk,
  input  wire          test_mode,
  input  wire          scan_en,
  input  wire [15:0]   scan_in,
  output wire [15:0]   scan_out
);

  localparam INSTANCES = 6;
  localparam LANES = 12;

  // clocks and resets
  wire core_clock;
  wire apb_clock;
  wire core_reset_n;
  wire apb_reset_n;

  clock_mux u_core_clock_mux (
    .functional_clock (core_clk),
    .test_clock       (scan_clk),
    .select_test      (test_mode),
    .clock            (core_clock)
  );

  clock_mux u_apb_clock_mux (
    .functional_clock (apb_clk),
    .test_clock       (scan_clk),
    .select_test      (test_mode),
    .clock            (apb_clock)
  );

  reset_synchronizer u_core_reset_synchronizer (
    .clock       (core_clock),
    .reset_pin_n (core_rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  reset_synchronizer u_apb_reset_synchronizer (
    .clock       (apb_clock),
    .reset_pin_n (apb_rst_n),
    .test_mode   (test_mode),
    .reset_n     (apb_reset_n)
  );

  // scan chains are stitched after placement
  assign scan_out = 16'b0;

  // register file outputs
  wire [9:0]   rounds_per_overhead;
  wire         table_request;
  wire         table_write;
  wire [6:0]   table_index;
  wire         table_active_copy;
  wire [15:0]  table_write_data;
  wire [31:0]  table_read_data;
  wire         swap_request;
  wire [19:0]  swap_request_group;
  wire         swap_pending;
  wire [19:0]  swap_group;
  wire         swap_done;
  wire         mbist_start;

  // ingress lanes
  wire [LANES-1:0]    lane_valid;
  wire [LANES*66-1:0] lane_block;
  wire [LANES*65-1:0] lane_write_data;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      ingress_lane u_ingress_lane (
        .clock      (core_clock),
        .reset_n    (core_reset_n),
        .rx_valid   (rx_valid[lane]),
        .rx_block   (rx_block[66*lane +: 66]),
        .lane_valid (lane_valid[lane]),
        .lane_block (lane_block[66*lane +: 66]),
        .write_data (lane_write_data[65*lane +: 65])
      );
    end
  endgenerate

  // overhead monitors
  wire                  bist_active;
  wire [INSTANCES-1:0]  write_enable;
  wire [INSTANCES*7-1:0]  write_address;
  wire [INSTANCES*16-1:0] write_pointer;
  wire [INSTANCES-1:0]  frame_lock;
  wire [INSTANCES-1:0]  multiframe_lock;
  wire [INSTANCES*20-1:0] group_number;
  wire [INSTANCES*8-1:0]  instance_number;
  wire [INSTANCES-1:0]  calendar_in_use;
  wire [INSTANCES-1:0]  switch_request;
  wire [INSTANCES-1:0]  multiframe_start;
  wire [INSTANCES*16-1:0] multiframe_pointer;
  wire [INSTANCES*8-1:0]  multiframe_age;
  wire [INSTANCES-1:0]  crc_error;
  wire [INSTANCES-1:0]  lane_error;
  wire [INSTANCES-1:0]  lock_lost;

  genvar instance_index;
  generate
    for (instance_index = 0; instance_index < INSTANCES; instance_index = instance_index + 1) begin : g_instance
      overhead_monitor #(
        .DESKEW_DEPTH (DESKEW_DEPTH)
      ) u_overhead_monitor (
        .clock               (core_clock),
        .reset_n             (core_reset_n),
        .test_mode           (test_mode),
        .rounds_per_overhead (rounds_per_overhead),
        .write_inhibit       (bist_active),
        .even_valid          (lane_valid[2*instance_index]),
        .even_block          (lane_block[66*(2*instance_index) +: 66]),
        .odd_valid           (lane_valid[2*instance_index+1]),
        .write_enable        (write_enable[instance_index]),
        .write_address       (write_address[7*instance_index +: 7]),
        .write_pointer       (write_pointer[16*instance_index +: 16]),
        .frame_lock          (frame_lock[instance_index]),
        .multiframe_lock     (multiframe_lock[instance_index]),
        .group_number        (group_number[20*instance_index +: 20]),
        .instance_number     (instance_number[8*instance_index +: 8]),
        .calendar_in_use     (calendar_in_use[instance_index]),
        .switch_request      (switch_request[instance_index]),
        .multiframe_start    (multiframe_start[instance_index]),
        .multiframe_pointer  (multiframe_pointer[16*instance_index +: 16]),
        .multiframe_age      (multiframe_age[8*instance_index +: 8]),
        .crc_error           (crc_error[instance_index]),
        .lane_error          (lane_error[instance_index]),
        .lock_lost           (lock_lost[instance_index])
      );
    end
  endgenerate

  // deskew banks
  wire [LANES-1:0]    bank_read_enable;
  wire [LANES*7-1:0]  bank_read_address;
  wire [LANES*65-1:0] bank_read_data;
  wire                bist_write_enable;
  wire                bist_read_enable;
  wire [6:0]          bist_address;
  wire [63:0]         bist_write_data;
  wire [63:0]         bist_expected_data;
  wire                bist_compare;
  wire [LANES-1:0]    bist_mismatch;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_bank
      deskew_bank #(
        .DESKEW_DEPTH (DESKEW_DEPTH)
      ) u_deskew_bank (
        .clock              (core_clock),
        .reset_n            (core_reset_n),
        .test_mode          (test_mode),
        .write_enable       (write_enable[lane/2]),
        .write_address      (write_address[7*(lane/2) +: 7]),
        .write_data         (lane_write_data[65*lane +: 65]),
        .read_enable        (bank_read_enable[lane]),
        .read_address       (bank_read_address[7*lane +: 7]),
        .read_data          (bank_read_data[65*lane +: 65]),
        .bist_active        (bist_active),
        .bist_write_enable  (bist_write_enable),
        .bist_read_enable   (bist_read_enable),
        .bist_address       (bist_address),
        .bist_write_data    (bist_write_data),
        .bist_expected_data (bist_expected_data),
        .bist_compare       (bist_compare),
        .bist_mismatch      (bist_mismatch[lane])
      );
    end
  endgenerate

  // egress units begin
  wire [9:0]              position_select;
  wire                    round_start;
  wire [LANES*9-1:0]      lookup_entry;
  wire [LANES*9-1:0]      lookup_swapped;
  wire                    swap_now;
  wire [INSTANCES-1:0]    aligned;
  wire [INSTANCES-1:0]    align_now;
  wire [INSTANCES-1:0]    aligned_kept;
  wire [INSTANCES-1:0]    fill_bad;
  wire [INSTANCES-1:0]    multiframe_ready;
  wire [INSTANCES*7-1:0]  read_base;
  wire [INSTANCES*8-1:0]  fill;
  wire [INSTANCES-1:0]    skew_overflow;
  wire [INSTANCES-1:0]    underflow;
  wire [INSTANCES-1:0]    overflow;
  wire                    stage2_valid;
  wire                    stage2_overhead;
  wire                    stage2_conflict;
  wire [LANES*4-1:0]      stage2_lane_bank;
  wire [LANES*2-1:0]      stage2_lane_kind;

  group_aligner #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_group_aligner (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .test_mode          (test_mode),
    .multiframe_lock    (multiframe_lock),
    .group_number       (group_number),
    .write_enable       (write_enable),
    .write_pointer      (write_pointer),
    .multiframe_start   (multiframe_start),
    .multiframe_pointer (multiframe_pointer),
    .multiframe_age     (multiframe_age),
    .bist_active        (bist_active),
    .round_start        (round_start),
    .aligned            (aligned),
    .align_now          (align_now),
    .aligned_kept       (aligned_kept),
    .fill_bad           (fill_bad),
    .multiframe_ready   (multiframe_ready),
    .read_base          (read_base),
    .fill               (fill),
    .skew_overflow      (skew_overflow),
    .underflow          (underflow),
    .overflow           (overflow)
  );

  connection_table u_connection_table (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .test_mode          (test_mode),
    .position_select    (position_select),
    .round_start        (round_start),
    .lookup_entry       (lookup_entry),
    .lookup_swapped     (lookup_swapped),
    .swap_now           (swap_now),
    .group_number       (group_number),
    .align_now          (align_now),
    .aligned_kept       (aligned_kept),
    .fill_bad           (fill_bad),
    .multiframe_ready   (multiframe_ready),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_active_copy  (table_active_copy),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data),
    .swap_request       (swap_request),
    .swap_request_group (swap_request_group),
    .swap_pending       (swap_pending),
    .swap_group         (swap_group),
    .swap_done          (swap_done)
  );

  read_sequencer #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_read_sequencer (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .test_mode           (test_mode),
    .tx_strobe           (tx_strobe),
    .rounds_per_overhead (rounds_per_overhead),
    .position_select     (position_select),
    .round_start         (round_start),
    .lookup_entry        (lookup_entry),
    .lookup_swapped      (lookup_swapped),
    .swap_now            (swap_now),
    .aligned             (aligned),
    .read_base           (read_base),
    .bank_read_enable    (bank_read_enable),
    .bank_read_address   (bank_read_address),
    .stage2_valid        (stage2_valid),
    .stage2_overhead     (stage2_overhead),
    .stage2_conflict     (stage2_conflict),
    .stage2_lane_bank    (stage2_lane_bank),
    .stage2_lane_kind    (stage2_lane_kind)
  );

  slot_crossbar u_slot_crossbar (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .test_mode        (test_mode),
    .bank_read_data   (bank_read_data),
    .stage2_valid     (stage2_valid),
    .stage2_overhead  (stage2_overhead),
    .stage2_conflict  (stage2_conflict),
    .stage2_lane_bank (stage2_lane_bank),
    .stage2_lane_kind (stage2_lane_kind),
    .tx_valid         (tx_valid),
    .tx_overhead      (tx_overhead),
    .tx_block         (tx_block),
    .status_conflict  (status_conflict)
  );
  // egress units end

  // APB bridge into the core domain
  wire        access_request;
  wire        access_write;
  wire [11:0] access_address;
  wire [31:0] access_write_data;
  wire        access_done;
  wire        access_error;
  wire [31:0] access_read_data;

  apb_bridge u_apb_bridge (
    .apb_clock         (apb_clock),
    .apb_reset_n       (apb_reset_n),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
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

  // registers, counters and status pins
  wire        mbist_running;
  wire        mbist_done;
  wire        mbist_finished;
  wire        mbist_pass;
  wire [11:0] mbist_fail;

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
    .rounds_per_overhead    (rounds_per_overhead),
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
    .conflict               (stage2_conflict),
    .skew_overflow          (skew_overflow),
    .underflow              (underflow),
    .overflow               (overflow),
    .swap_done              (swap_done),
    .swap_pending           (swap_pending),
    .swap_group             (swap_group),
    .swap_request           (swap_request),
    .swap_request_group     (swap_request_group),
    .table_request          (table_request),
    .table_write            (table_write),
    .table_index            (table_index),
    .table_active_copy      (table_active_copy),
    .table_write_data       (table_write_data),
    .table_read_data        (table_read_data),
    .mbist_start            (mbist_start),
    .mbist_running          (mbist_running),
    .mbist_done             (mbist_done),
    .mbist_finished         (mbist_finished),
    .mbist_pass             (mbist_pass),
    .mbist_fail             (mbist_fail),
    .status_frame_lock      (status_frame_lock),
    .status_multiframe_lock (status_multiframe_lock),
    .status_interrupt       (status_interrupt)
  );

  // march test of the banks
  memory_bist u_memory_bist (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .start              (mbist_start),
    .active             (bist_active),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_expected_data (bist_expected_data),
    .bist_compare       (bist_compare),
    .bist_mismatch      (bist_mismatch),
    .running            (mbist_running),
    .done               (mbist_done),
    .finished           (mbist_finished),
    .pass               (mbist_pass),
    .fail               (mbist_fail)
  );

endmodule
