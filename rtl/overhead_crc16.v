// CRC-16 (x^16 + x^12 + x^5 + 1) advanced over 64 bits, most significant bit first
module overhead_crc16 (
  input  wire [15:0] crc_in,
  input  wire        restart,
  input  wire [63:0] data,
  output wire [15:0] crc_out
);

  // Serial definition, evaluated at elaboration only
  function [15:0] serial_step;
    input [15:0] seed;
    input [63:0] message;
    integer index;
    reg [15:0] value;
    begin
      value = seed;
      for (index = 63; index >= 0; index = index - 1)
        value = {value[14:0], 1'b0} ^ ({16{value[15] ^ message[index]}} & 16'h1021);
      serial_step = value;
    end
  endfunction

  function [63:0] data_mask;
    input [3:0] out_bit;
    integer index;
    reg [15:0] value;
    begin
      data_mask = 64'd0;
      for (index = 0; index < 64; index = index + 1) begin
        value = serial_step(16'd0, 64'd1 << index);
        data_mask[index] = value[out_bit];
      end
    end
  endfunction

  function [15:0] state_mask;
    input [3:0] out_bit;
    integer index;
    reg [15:0] value;
    begin
      state_mask = 16'd0;
      for (index = 0; index < 16; index = index + 1) begin
        value = serial_step(16'd1 << index, 64'd0);
        state_mask[index] = value[out_bit];
      end
    end
  endfunction

  // Each output bit is one flat XOR of the inputs that reach it, because the unrolled serial
  // loop would leave a chain of 64 steps that synthesis does not rebalance. The step is linear,
  // so the restart value 16'hFFFF enters as a constant term after the state term.
  genvar out_bit;
  generate
    for (out_bit = 0; out_bit < 16; out_bit = out_bit + 1) begin : g_bit
      localparam [63:0] DATA_MASK = data_mask(out_bit);
      localparam [15:0] STATE_MASK = state_mask(out_bit);
      localparam RESTART_TERM = ^STATE_MASK;

      wire data_term = ^(data & DATA_MASK);
      wire state_term = restart ? RESTART_TERM : ^(crc_in & STATE_MASK);

      assign crc_out[out_bit] = data_term ^ state_term;
    end
  endgenerate

endmodule
