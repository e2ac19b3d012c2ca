// Reset pin into one clock domain, released synchronously
module reset_synchronizer (
  input  wire clock,
  input  wire reset_pin_n,
  input  wire test_mode,
  output wire reset_n
);

  reg stage1;
  reg stage2;

  // Plain flops, because no ASAP7 scan flop has an asynchronous reset.
  // The pin is sampled like any asynchronous level, so the domain's
  // clock must run while the pin is low.
  always @(posedge clock) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
  end

  // Scan shift and capture never see a functional reset
  assign reset_n = stage2 | test_mode;

endmodule
