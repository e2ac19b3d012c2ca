// 16-bit event counter, saturating, cleared by a register write
module event_counter (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        test_mode,
  input  wire        event_pulse,
  input  wire        clear,
  output reg  [15:0] count
);

  wire gated_clock;
  wire count_enable;

  // The reset needs a running clock, so it opens the gate as well
  assign count_enable = event_pulse | clear | ~reset_n;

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
      count <= {15'd0, event_pulse};
    else if (event_pulse && count != 16'hFFFF)
      count <= count + 16'd1;
  end

endmodule
