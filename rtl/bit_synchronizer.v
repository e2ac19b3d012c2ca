// Two-flop synchronizer for a level that crosses clock domains
module bit_synchronizer (
  input  wire clock,
  input  wire data_in,
  output wire data_out
);

  reg stage1;
  reg stage2;

  // No reset: the handshake must survive a reset of either side
  always @(posedge clock) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
