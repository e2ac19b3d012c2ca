// Group aligner. Instances with multiframe lock and one group number form a
// group, and at each egress round boundary a group with an unaligned member
// aligns when every member's multiframe start lies in the age window: every
// member's read pointer is then set to the first data cycle of its multiframe.
// Aligned members advance ten data cycles per round, and a fill outside its
// bounds unaligns the whole group until every member has a later multiframe
// start.
module group_aligner #(
  parameter DESKEW_DEPTH = 256
) (
  input  wire          clock,
  input  wire          reset_n,
  input  wire          test_mode,
  input  wire [5:0]    multiframe_lock,
  input  wire [119:0]  group_number,
  input  wire [5:0]    write_enable,
  input  wire [95:0]   write_pointer,
  input  wire [5:0]    multiframe_start,
  input  wire [95:0]   multiframe_pointer,
  input  wire [47:0]   multiframe_age,
  input  wire          bist_active,
  input  wire          round_start,
  output reg  [5:0]    aligned,
  output wire [5:0]    align_now,
  output wire [5:0]    aligned_kept,
  output wire [5:0]    fill_bad,
  output wire [5:0]    multiframe_ready,
  output wire [41:0]   read_base,
  output reg  [47:0]   fill,
  output reg  [5:0]    skew_overflow,
  output reg  [5:0]    underflow,
  output reg  [5:0]    overflow
);

  localparam DEPTH = DESKEW_DEPTH / 2;
  localparam GUARD = 4;
  localparam integer OLDEST = DEPTH - 10 - GUARD;
  localparam integer LAST_ADDRESS = DEPTH - 1;
  localparam [7:0]  AGE_YOUNGEST = 10 + GUARD;
  localparam [7:0]  AGE_OLDEST = OLDEST[7:0];
  localparam [14:0] FILL_LOW_HOLD = 20;
  localparam [14:0] FILL_LOW_WRITE = 19;
  localparam [14:0] FILL_HIGH_HOLD = DEPTH;
  localparam [14:0] FILL_HIGH_WRITE = DEPTH - 1;
  localparam [6:0]  ADDRESS_MASK = LAST_ADDRESS[6:0];

  // membership, registered because group numbers change rarely
  reg  [35:0]  member;
  wire [35:0]  member_next;

  genvar i;
  genvar k;
  generate
    for (i = 0; i < 6; i = i + 1) begin : g_row
      for (k = 0; k < 6; k = k + 1) begin : g_column
        if (k == i) begin : g_self
          assign member_next[6*i+k] = multiframe_lock[i];
        end else if (k > i) begin : g_compare
          assign member_next[6*i+k] = multiframe_lock[i] & multiframe_lock[k] & (group_number[20*i +: 20] == group_number[20*k +: 20]);
        end else begin : g_mirror
          assign member_next[6*i+k] = member_next[6*k+i];
        end
      end
    end
  endgenerate

  always @(posedge clock) begin
    member <= member_next;
  end

  // group number change
  reg  [119:0] group_previous;
  wire [5:0]   group_changed;
  wire         group_clock;

  generate
    for (i = 0; i < 6; i = i + 1) begin : g_change
      assign group_changed[i] = group_number[20*i +: 20] != group_previous[20*i +: 20];
    end
  endgenerate

  clock_gate u_group_gate (
    .clock       (clock),
    .enable      (~reset_n | (|group_changed)),
    .test_enable (test_mode),
    .gated_clock (group_clock)
  );

  always @(posedge group_clock) begin
    group_previous <= group_number;
  end

  // An instance aligns only on a multiframe start that comes after the BIST,
  // which leaves the banks undefined, and after a fill fault of its group,
  // whose start may have been read already. The fault wins over a start in
  // the same cycle, because that start is the one the fault saw.
  reg  [5:0] eligible;
  wire [5:0] fill_fault;

  always @(posedge clock) begin
    if (!reset_n)
      eligible <= 6'b111111;
    else if (bist_active)
      eligible <= 6'b000000;
    else
      eligible <= (eligible | multiframe_start) & ~fill_fault;
  end

  // per-instance terms
  reg  [95:0] read_pointer;
  reg  [95:0] lag;
  reg  [5:0]  at_multiframe;
  reg  [5:0]  age_below;
  wire [5:0]  in_window;
  wire [5:0]  fill_low;
  wire [5:0]  fill_high;
  wire [5:0]  keep;
  wire [5:0]  stays;
  wire [5:0]  aligned_next;
  wire [5:0]  skew_missed;
  wire [5:0]  underflow_next;
  wire [5:0]  overflow_next;
  wire [47:0] fill_advanced;

  // read pointers and fills
  wire pointer_clock;
  wire fill_clock;

  clock_gate u_pointer_gate (
    .clock       (clock),
    .enable      (round_start),
    .test_enable (test_mode),
    .gated_clock (pointer_clock)
  );

  clock_gate u_fill_gate (
    .clock       (clock),
    .enable      (~reset_n | round_start | (|(aligned & ~keep))),
    .test_enable (test_mode),
    .gated_clock (fill_clock)
  );

  generate
    for (i = 0; i < 6; i = i + 1) begin : g_instance
      wire [7:0]  age = multiframe_age[8*i +: 8];
      wire [15:0] pointer = read_pointer[16*i +: 16];
      wire [15:0] pointer_advanced = pointer + 16'd10;
      wire [15:0] distance = lag[16*i +: 16];
      wire [5:0]  row = member[6*i +: 6];
      wire        low_hold = distance[15] | (distance[14:0] < FILL_LOW_HOLD);
      wire        low_write = distance[15] | (distance[14:0] < FILL_LOW_WRITE);
      wire        high_hold = ~distance[15] & (distance[14:0] > FILL_HIGH_HOLD);
      wire        high_write = ~distance[15] & (distance[14:0] > FILL_HIGH_WRITE);
      wire        has_unaligned = |(row & ~aligned);
      wire        window_met = &(~row | in_window);
      wire        group_bad = |(row & fill_bad);
      wire        first_member = ~|(row & ((6'b1 << i) - 6'b1));

      assign in_window[i] = eligible[i] & (age >= AGE_YOUNGEST) & (age <= AGE_OLDEST);

      // The lag register trails the write pointer by one cycle, so the fill
      // of this cycle is the lag plus this cycle's write.
      assign fill_low[i] = write_enable[i] ? low_write : low_hold;
      assign fill_high[i] = write_enable[i] ? high_write : high_hold;
      assign fill_advanced[8*i +: 8] = distance[7:0] + {7'b0, write_enable[i]} - 8'd10;

      assign keep[i] = aligned[i] & multiframe_lock[i] & ~group_changed[i] & ~bist_active;
      assign fill_bad[i] = keep[i] & (fill_low[i] | fill_high[i]);
      assign fill_fault[i] = round_start & group_bad;
      assign align_now[i] = round_start & row[i] & multiframe_lock[i] & ~group_changed[i] & ~bist_active & has_unaligned & window_met & ~group_bad;
      assign stays[i] = keep[i] & ~fill_fault[i];
      assign aligned_next[i] = align_now[i] | stays[i];
      assign multiframe_ready[i] = at_multiframe[i] & ~age[7];
      assign skew_missed[i] = row[i] & has_unaligned & age_below[i] & (age > AGE_OLDEST);
      assign read_base[7*i +: 7] = pointer[6:0] & ADDRESS_MASK;

      // one event a group, raised by its lowest-numbered member
      assign underflow_next[i] = round_start & first_member & (|(row & keep & fill_low));
      assign overflow_next[i] = round_start & first_member & (|(row & keep & fill_high));

      // Read pointers move only at round boundaries, at least ten cycles
      // apart, so the lag and the multiframe match may use last cycle's
      // read pointer.
      always @(posedge clock) begin
        lag[16*i +: 16] <= write_pointer[16*i +: 16] - pointer;
        at_multiframe[i] <= pointer_advanced == multiframe_pointer[16*i +: 16];
        age_below[i] <= age <= AGE_OLDEST;
      end

      // an unaligned pointer is never used, so it may advance as well
      always @(posedge pointer_clock) begin
        if (align_now[i])
          read_pointer[16*i +: 16] <= multiframe_pointer[16*i +: 16];
        else
          read_pointer[16*i +: 16] <= pointer_advanced;
      end

      always @(posedge fill_clock) begin
        if (!reset_n)
          fill[8*i +: 8] <= 8'd0;
        else if (align_now[i])
          fill[8*i +: 8] <= age;
        else if (round_start & stays[i])
          fill[8*i +: 8] <= fill_advanced[8*i +: 8];
        else if (!stays[i])
          fill[8*i +: 8] <= 8'd0;
      end
    end
  endgenerate

  assign aligned_kept = keep;

  // alignment and events
  always @(posedge clock) begin
    if (!reset_n) begin
      aligned <= 6'b000000;
      skew_overflow <= 6'b000000;
      underflow <= 6'b000000;
      overflow <= 6'b000000;
    end else begin
      aligned <= aligned_next;
      skew_overflow <= skew_missed;
      underflow <= underflow_next;
      overflow <= overflow_next;
    end
  end

endmodule
