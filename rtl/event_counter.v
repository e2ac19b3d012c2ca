// 16-bit event counter, saturating, cleared by a register write; counts up to seven events a cycle
module event_counter (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        test_mode,
  input  wire [2:0]  event_count,
  input  wire        clear,
  output reg  [15:0] count
);

  wire gated_clock;
  wire count_enable;
  wire any_event;
  wire [16:0] sum;

  assign any_event = |event_count;
  assign sum = {1'b0, count} + {14'd0, event_count};

  // The reset needs a running clock, so it opens the gate as well
  assign count_enable = any_event | clear | ~reset_n;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (count_enable),
    .test_enable (test_mode),
    .gated_clock (gated_clock)
  );

  // An event in the clearing cycle still counts
  always @(posedge gated_clock) begin
    if (!reset_n)
      count <= 16'd0;
    else if (clear)
      count <= {13'd0, event_count};
    else if (sum[16])
      count <= 16'hFFFF;
    else
      count <= sum[15:0];
  end

endmodule
