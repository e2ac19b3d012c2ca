// Connection tables A and B. Each of the 120 entries keeps two copies and a
// bit that says which copy is active, and a standby write marks its entry.
// A pending swap is taken at the first round boundary where an aligned member
// of the named group starts a multiframe, or where the group has no aligned
// member, and then every marked entry changes its active copy at once.
module connection_table (
  input  wire          clock,
  input  wire          reset_n,
  input  wire          test_mode,
  input  wire [9:0]    position_select,
  input  wire          round_start,
  output reg  [107:0]  lookup_entry,
  output wire [107:0]  lookup_swapped,
  output wire          swap_now,
  input  wire [119:0]  group_number,
  input  wire [5:0]    align_now,
  input  wire [5:0]    aligned_kept,
  input  wire [5:0]    fill_bad,
  input  wire [5:0]    multiframe_ready,
  input  wire          table_request,
  input  wire          table_write,
  input  wire [6:0]    table_index,
  input  wire          table_active_copy,
  // bits 14:11 and 7:5 of the APB word are reserved
  // verilator lint_off UNUSEDSIGNAL
  input  wire [15:0]   table_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output reg  [31:0]   table_read_data,
  input  wire          swap_request,
  input  wire [19:0]   swap_request_group,
  output reg           swap_pending,
  output reg  [19:0]   swap_group,
  output reg           swap_done
);

  // entry word: valid, source instance, source slot
  wire       standby_write = table_request & table_write & ~table_active_copy;
  wire [8:0] write_word = reset_n ? {table_write_data[15], table_write_data[10:8], table_write_data[4:0]} : 9'b0;

  reg  [119:0]  active;
  reg  [119:0]  marked;
  wire [119:0]  write_select;
  wire [1079:0] copy_a;
  wire [1079:0] copy_b;
  wire [1079:0] current;

  // One clock gate per copy of an entry. The write word is zero in reset,
  // so opening every gate in reset clears the whole table.
  genvar e;
  generate
    for (e = 0; e < 120; e = e + 1) begin : g_entry
      localparam [6:0] INDEX = e;
      wire clock_a;
      wire clock_b;
      reg  [8:0] word_a;
      reg  [8:0] word_b;

      assign write_select[e] = standby_write & (table_index == INDEX);

      clock_gate u_gate_a (
        .clock       (clock),
        .enable      (~reset_n | (write_select[e] & active[e])),
        .test_enable (test_mode),
        .gated_clock (clock_a)
      );

      clock_gate u_gate_b (
        .clock       (clock),
        .enable      (~reset_n | (write_select[e] & ~active[e])),
        .test_enable (test_mode),
        .gated_clock (clock_b)
      );

      always @(posedge clock_a) begin
        word_a <= write_word;
      end

      always @(posedge clock_b) begin
        word_b <= write_word;
      end

      assign copy_a[9*e +: 9] = word_a;
      assign copy_b[9*e +: 9] = word_b;
      assign current[9*e +: 9] = active[e] ? word_b : word_a;
    end
  endgenerate

  // active copy and marks
  wire swap_window = round_start & swap_pending;
  wire active_clock;
  wire marked_clock;

  clock_gate u_active_gate (
    .clock       (clock),
    .enable      (~reset_n | swap_window),
    .test_enable (test_mode),
    .gated_clock (active_clock)
  );

  clock_gate u_marked_gate (
    .clock       (clock),
    .enable      (~reset_n | swap_done | standby_write),
    .test_enable (test_mode),
    .gated_clock (marked_clock)
  );

  always @(posedge active_clock) begin
    if (!reset_n)
      active <= 120'b0;
    else
      active <= active ^ (marked & {120{swap_now}});
  end

  // Marks and swap pending clear one cycle after the swap. No boundary can
  // follow that closely, and standby writes are refused while pending.
  always @(posedge marked_clock) begin
    if (!reset_n)
      marked <= 120'b0;
    else if (swap_done)
      marked <= 120'b0;
    else
      marked <= marked | write_select;
  end

  // lookup at the strobe's position
  integer lane;
  integer position;

  always @(*) begin
    lookup_entry = 108'b0;
    for (lane = 0; lane < 12; lane = lane + 1) begin
      for (position = 0; position < 10; position = position + 1) begin
        if (position_select[position])
          lookup_entry[9*lane +: 9] = lookup_entry[9*lane +: 9] | current[9*(10*lane+position) +: 9];
      end
    end
  end

  // Position 0 as it reads when a swap is taken at this boundary. The read
  // sequencer picks it with swap_now, which arrives late in the cycle.
  genvar j;
  generate
    for (j = 0; j < 12; j = j + 1) begin : g_swapped
      wire [8:0] standby = active[10*j] ? copy_a[90*j +: 9] : copy_b[90*j +: 9];
      assign lookup_swapped[9*j +: 9] = marked[10*j] ? standby : current[90*j +: 9];
    end
  endgenerate

  // Swap decision, expanded per term to keep it shallow: the group aligns
  // here, a fill fault unaligns it here, a member that stays aligned reads
  // the first round of a multiframe, or no member stays aligned.
  reg  [5:0]  group_match;
  wire [19:0] match_group = swap_request ? swap_request_group : swap_group;
  wire        group_aligns = |(group_match & align_now);
  wire        group_fails = |(group_match & fill_bad);
  wire        group_ready = |(group_match & aligned_kept & multiframe_ready);
  wire        group_idle = ~(|(group_match & aligned_kept));

  assign swap_now = swap_window & (group_aligns | group_fails | group_ready | group_idle);

  generate
    for (j = 0; j < 6; j = j + 1) begin : g_match
      always @(posedge clock) begin
        group_match[j] <= group_number[20*j +: 20] == match_group;
      end
    end
  endgenerate

  always @(posedge clock) begin
    if (!reset_n) begin
      swap_pending <= 1'b0;
      swap_done <= 1'b0;
    end else begin
      swap_pending <= (swap_pending & ~swap_done) | swap_request;
      swap_done <= swap_now;
    end
  end

  wire group_clock;

  clock_gate u_group_gate (
    .clock       (clock),
    .enable      (~reset_n | swap_request),
    .test_enable (test_mode),
    .gated_clock (group_clock)
  );

  always @(posedge group_clock) begin
    swap_group <= reset_n ? swap_request_group : 20'b0;
  end

  // register read, a binary tree over the entry index (leaves 127 to 246
  // are the entries, the last eight leaves are empty)
  localparam WORD = 20;

  wire [WORD*255-1:0] tree;

  genvar n;
  generate
    for (n = 0; n < 128; n = n + 1) begin : g_leaf
      if (n < 120) begin : g_used
        assign tree[WORD*(127+n) +: WORD] = {marked[n], active[n], copy_b[9*n +: 9], copy_a[9*n +: 9]};
      end else begin : g_empty
        assign tree[WORD*(127+n) +: WORD] = {WORD{1'b0}};
      end
    end
    for (n = 0; n < 127; n = n + 1) begin : g_node
      localparam LEVEL = (n < 1) ? 0 : (n < 3) ? 1 : (n < 7) ? 2 : (n < 15) ? 3 : (n < 31) ? 4 : (n < 63) ? 5 : 6;
      assign tree[WORD*n +: WORD] = table_index[6-LEVEL] ? tree[WORD*(2*n+2) +: WORD] : tree[WORD*(2*n+1) +: WORD];
    end
  endgenerate

  wire [8:0] read_a = tree[8:0];
  wire [8:0] read_b = tree[17:9];
  wire       read_active = tree[18];
  wire       read_marked = tree[19];
  wire [8:0] read_word = (read_active ^ ~table_active_copy) ? read_b : read_a;
  wire       read_clock;

  clock_gate u_read_gate (
    .clock       (clock),
    .enable      (table_request),
    .test_enable (test_mode),
    .gated_clock (read_clock)
  );

  always @(posedge read_clock) begin
    table_read_data <= {read_marked & ~table_active_copy, 15'b0, read_word[8], 4'b0, read_word[7:5], 3'b0, read_word[4:0]};
  end

endmodule
