// Bank macro model that stores bit 17 of an all-ones word as 0 in bank 5 alone, for the MBIST
// self-tests on the RTL and on the netlist. Payload blocks are never all ones, so traffic passes and
// only the march test sees the fault.
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  reg faulty;

  // The RTL's hierarchy and the netlist's instance names both hold the generate name of each bank.
  initial begin : find_bank
    string path;
    path = $sformatf("%m");
    faulty = 1'b0;
    for (int i = 0; i + 10 <= path.len(); i++)
      if (path.substr(i, i + 9) == "g_bank[5].")
        faulty = 1'b1;
  end

  wire [63:0] fault = (faulty && wdata_in == {64{1'b1}}) ? 64'h20000 : 64'h0;

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= ((wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in)) & ~fault;
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
