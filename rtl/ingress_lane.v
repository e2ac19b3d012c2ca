// Ingress lane input register and the write data register that lines up with the monitor
module ingress_lane (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        rx_valid,
  input  wire [65:0] rx_block,
  output reg         lane_valid,
  output reg  [65:0] lane_block,
  output reg  [64:0] write_data
);

  reg reset_done;

  // Valid is also held off in the first cycle after the reset ends, as the lanes must
  // ignore that cycle.
  always @(posedge clock) begin
    reset_done <= reset_n;
    if (!reset_n)
      lane_valid <= 1'b0;
    else
      lane_valid <= rx_valid & reset_done;
  end

  // header flag is the upper sync header bit
  always @(posedge clock) begin
    lane_block <= rx_block;
    write_data <= {lane_block[65], lane_block[63:0]};
  end

endmodule
