// Test clock select at the root of a functional tree
module clock_mux (
  input  wire functional_clock,
  input  wire test_clock,
  input  wire select_test,
  output wire clock
);

  assign clock = select_test ? test_clock : functional_clock;

endmodule
