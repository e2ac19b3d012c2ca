// Integrated clock gate, test enable forces the clock on
module clock_gate (
  input  wire clock,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clock
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
