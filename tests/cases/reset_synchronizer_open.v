// Reset synchronizer whose output never asserts, as if the reset net were open
module reset_synchronizer (
  input  wire clock,
  input  wire reset_pin_n,
  input  wire test_mode,
  output wire reset_n
);

  assign reset_n = 1'b1;

endmodule
