// The monitor of one instance hunts for the overhead marker on the even lane and then counts
// overhead periods (one overhead cycle and R rounds of ten data cycles) to know where every
// overhead block falls. Frame lock, multiframe lock and the CRC-16 check follow the frame that
// this count gives, and a frame's fields and OMF are taken one cycle after its block 2 if the CRC
// matches. The frame count is set at one OMF change and confirmed at the next, so multiframe
// lock and the multiframe start come at the first frame 0 after the confirmation.
// Every two-lane cycle that is not an overhead cycle is a data cycle, written to both banks of
// the instance at the write pointer.
module overhead_monitor #(
  parameter DESKEW_DEPTH = 256
) (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        test_mode,
  input  wire [9:0]  rounds_per_overhead,
  input  wire        write_inhibit,
  input  wire        even_valid,
  input  wire [65:0] even_block,
  input  wire        odd_valid,
  output reg         write_enable,
  output reg  [6:0]  write_address,
  output reg  [15:0] write_pointer,
  output reg         frame_lock,
  output reg         multiframe_lock,
  output reg  [19:0] group_number,
  output reg  [7:0]  instance_number,
  output reg         calendar_in_use,
  output reg         switch_request,
  output reg         multiframe_start,
  output reg  [15:0] multiframe_pointer,
  output reg  [7:0]  multiframe_age,
  output reg         crc_error,
  output reg         lane_error,
  output reg         lock_lost
);

  localparam LANE_DEPTH = DESKEW_DEPTH / 2;

  reg         candidate;
  reg  [3:0]  position;
  reg  [9:0]  round;
  reg  [9:0]  period_rounds;
  reg         overhead_due;
  reg  [2:0]  block;
  reg  [1:0]  miss_count;
  reg  [4:0]  frame;
  reg         frame_omf;
  reg         previous_omf;
  reg         previous_good;
  reg         omf_mismatch;
  reg         count_set;
  reg         count_confirmed;
  reg  [15:0] crc;
  reg         crc_check;
  reg  [19:0] pending_group;
  reg         pending_calendar;
  reg         pending_request;
  reg  [7:0]  pending_instance;

  // lanes and marker
  wire two_lane = even_valid & odd_valid;
  wire lane_mismatch = even_valid ^ odd_valid;
  wire marker = (even_block[65:64] == 2'b10) & (even_block[63:52] == 12'h4B5);
  wire omf = even_block[51];

  // overhead cycles come from the count once a marker has been taken
  wire counting = candidate | frame_lock;
  wire overhead_cycle = two_lane & (counting ? overhead_due : marker);
  wire data_cycle = two_lane & ~overhead_cycle;
  wire write = data_cycle & ~write_inhibit;
  wire [2:0] current_block = counting ? block + 3'd1 : 3'd0;
  wire block_zero = overhead_cycle & (current_block == 3'd0);
  wire hunt_marker = overhead_cycle & ~counting;
  wire frame_boundary = overhead_cycle & counting & (block == 3'd7);
  wire last_round = (round >= period_rounds);

  // frame lock
  wire confirm = frame_boundary & candidate & marker;
  wire miss = frame_boundary & frame_lock & ~marker;
  wire lock_drop = miss & (miss_count == 2'd2);
  wire frame_lock_next = ~lane_mismatch & ((frame_lock & ~lock_drop) | confirm);
  wire candidate_next = ~lane_mismatch & (hunt_marker | (candidate & ~frame_boundary));

  // CRC over blocks 0 to 2
  // Block 2 is stepped whole, its CRC field included, so a frame that matches leaves zero.
  wire crc_step = overhead_cycle & (current_block <= 3'd2);
  wire crc_good = crc_check & (crc == 16'd0);
  wire [15:0] crc_next;

  overhead_crc16 u_crc16 (
    .crc_in  (crc),
    .restart (current_block == 3'd0),
    .data    (even_block[63:0]),
    .crc_out (crc_next)
  );

  // OMF changes between two frames in a row whose CRCs match
  wire omf_falling = crc_good & previous_good & previous_omf & ~frame_omf;
  wire omf_rising = crc_good & previous_good & ~previous_omf & frame_omf;
  wire omf_wrong = crc_good & (frame_omf != frame[4]);
  wire omf_expected = (omf_falling & (frame == 5'd0)) | (omf_rising & (frame == 5'd16));

  // Frame count and multiframe lock. A count that is not yet confirmed is dropped by one frame
  // that disagrees with it, because a single wrong OMF can set a count one frame off.
  wire [4:0] frame_next = frame + 5'd1;
  wire count_lost = count_set & omf_wrong & (~count_confirmed | omf_mismatch);
  wire count_restart = frame_lock & (omf_falling | omf_rising) & (~count_set | count_lost);
  wire count_set_next = frame_lock_next & ((count_set & ~count_lost) | count_restart);
  wire count_confirmed_next = frame_lock_next & count_set & ~count_lost & (count_confirmed | omf_expected);
  wire start = count_confirmed & frame_lock_next & frame_boundary & (frame == 5'd31);
  wire multiframe_lock_next = count_confirmed_next & (multiframe_lock | start);

  // Clock gates. A register on a gated clock takes its enable from the gate alone.
  wire round_clock;
  wire block_zero_clock;
  wire frame_clock;
  wire crc_clock;
  wire block_one_clock;
  wire field_clock;
  wire pointer_clock;
  wire start_clock;

  clock_gate u_round_gate (
    .clock       (clock),
    .enable      (overhead_cycle | (data_cycle & (position == 4'd9))),
    .test_enable (test_mode),
    .gated_clock (round_clock)
  );

  clock_gate u_block_zero_gate (
    .clock       (clock),
    .enable      (block_zero),
    .test_enable (test_mode),
    .gated_clock (block_zero_clock)
  );

  clock_gate u_frame_gate (
    .clock       (clock),
    .enable      (block_zero | count_restart),
    .test_enable (test_mode),
    .gated_clock (frame_clock)
  );

  clock_gate u_crc_gate (
    .clock       (clock),
    .enable      (crc_step),
    .test_enable (test_mode),
    .gated_clock (crc_clock)
  );

  clock_gate u_block_one_gate (
    .clock       (clock),
    .enable      (overhead_cycle & (current_block == 3'd1)),
    .test_enable (test_mode),
    .gated_clock (block_one_clock)
  );

  clock_gate u_field_gate (
    .clock       (clock),
    .enable      (crc_good | ~reset_n),
    .test_enable (test_mode),
    .gated_clock (field_clock)
  );

  clock_gate u_pointer_gate (
    .clock       (clock),
    .enable      (data_cycle | start | ~reset_n),
    .test_enable (test_mode),
    .gated_clock (pointer_clock)
  );

  clock_gate u_start_gate (
    .clock       (clock),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clock (start_clock)
  );

  // lock state and events
  always @(posedge clock) begin
    if (!reset_n) begin
      candidate <= 1'b0;
      frame_lock <= 1'b0;
      previous_good <= 1'b0;
      count_set <= 1'b0;
      count_confirmed <= 1'b0;
      multiframe_lock <= 1'b0;
      multiframe_start <= 1'b0;
      write_enable <= 1'b0;
      crc_check <= 1'b0;
      crc_error <= 1'b0;
      lane_error <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      candidate <= candidate_next;
      frame_lock <= frame_lock_next;
      if (hunt_marker)
        previous_good <= 1'b0;
      else if (crc_check)
        previous_good <= crc_good;
      count_set <= count_set_next;
      count_confirmed <= count_confirmed_next;
      multiframe_lock <= multiframe_lock_next;
      multiframe_start <= start;
      write_enable <= write;
      crc_check <= counting & overhead_cycle & (current_block == 3'd2);
      crc_error <= crc_check & (crc != 16'd0);
      lane_error <= lane_mismatch;
      lock_lost <= frame_lock & ~frame_lock_next;
    end
  end

  // period count
  always @(posedge clock) begin
    if (overhead_cycle) begin
      position <= 4'd0;
      overhead_due <= 1'b0;
      block <= current_block;
    end else if (data_cycle) begin
      if (position == 4'd9) begin
        position <= 4'd0;
        overhead_due <= last_round;
      end else begin
        position <= position + 4'd1;
      end
    end
  end

  // Round 1 follows every overhead cycle, so R = 0 acts as 1. Each period keeps the R
  // that was set at its own overhead cycle.
  always @(posedge round_clock) begin
    if (overhead_cycle) begin
      round <= 10'd1;
      period_rounds <= rounds_per_overhead;
    end else begin
      round <= round + 10'd1;
    end
  end

  // block 0 bookkeeping
  always @(posedge block_zero_clock) begin
    if (marker)
      miss_count <= 2'd0;
    else
      miss_count <= miss_count + 2'd1;

    frame_omf <= omf;
    pending_group <= even_block[39:20];
    pending_calendar <= even_block[50];
    pending_request <= even_block[49];
  end

  // frame count, set to 0 or 16 by the OMF change that sets it
  always @(posedge frame_clock) begin
    if (count_restart)
      frame <= omf_rising ? 5'd16 : 5'd0;
    else
      frame <= frame_next;
  end

  always @(posedge crc_clock) begin
    crc <= crc_next;
  end

  always @(posedge block_one_clock) begin
    pending_instance <= even_block[63:56];
  end

  // fields of the last frame with a good CRC
  always @(posedge field_clock) begin
    if (!reset_n) begin
      group_number <= 20'd0;
      instance_number <= 8'd0;
      calendar_in_use <= 1'b0;
      switch_request <= 1'b0;
    end else begin
      group_number <= pending_group;
      instance_number <= pending_instance;
      calendar_in_use <= pending_calendar;
      switch_request <= pending_request;
    end
  end

  // OMF of the last frame with a good CRC, and whether it disagreed with the count
  always @(posedge field_clock) begin
    previous_omf <= frame_omf;

    if (count_restart)
      omf_mismatch <= 1'b0;
    else
      omf_mismatch <= omf_wrong;
  end

  // Write pointer and multiframe age. Both go on counting data cycles while the BIST holds
  // the writes off, so that a multiframe cut by the BIST is too old to align on.
  always @(posedge pointer_clock) begin
    if (!reset_n) begin
      write_pointer <= 16'd0;
      multiframe_age <= 8'd0;
    end else begin
      if (data_cycle)
        write_pointer <= write_pointer + 16'd1;
      if (start)
        multiframe_age <= 8'd0;
      else if (multiframe_age != 8'hFF)
        multiframe_age <= multiframe_age + 8'd1;
    end
  end

  always @(posedge start_clock) begin
    multiframe_pointer <= write_pointer;
  end

  // bank address
  generate
    if (LANE_DEPTH == 128) begin : g_full_macro
      always @(posedge pointer_clock) begin
        write_address <= write_pointer[6:0];
      end
    end else begin : g_short_bank
      // The address wraps at D and again where the 16-bit pointer wraps, so it is
      // always the pointer mod D.
      localparam [31:0] LAST_ADDRESS = LANE_DEPTH - 1;

      reg [6:0] next_address;

      always @(posedge pointer_clock) begin
        if (!reset_n)
          next_address <= 7'd0;
        else if (data_cycle & ((next_address == LAST_ADDRESS[6:0]) | (write_pointer == 16'hFFFF)))
          next_address <= 7'd0;
        else if (data_cycle)
          next_address <= next_address + 7'd1;
      end

      always @(posedge pointer_clock) begin
        write_address <= next_address;
      end
    end
  endgenerate

endmodule
