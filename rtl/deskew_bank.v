// One deskew bank keeps a lane's payloads in the macro and their header flags in flops beside
// it. Both are written from one write register and read through one read register at the
// same edge, so a read and a write of one address return the older payload and flag together.
// While the memory BIST runs it drives both registers through the mux in front of them, and the
// bank compares its read register with the expected word.
module deskew_bank #(
  parameter DESKEW_DEPTH = 256
) (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        test_mode,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [64:0] write_data,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output reg  [64:0] read_data,
  // unused, the BIST's own enables steer the mux
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        bist_active,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        bist_write_enable,
  input  wire        bist_read_enable,
  input  wire [6:0]  bist_address,
  input  wire [63:0] bist_write_data,
  input  wire [63:0] bist_expected_data,
  input  wire        bist_compare,
  output reg         bist_mismatch
);

  localparam LANE_DEPTH = DESKEW_DEPTH / 2;
  localparam GROUPS = (LANE_DEPTH + 15) / 16;

  reg         bank_write_enable;
  reg  [6:0]  bank_write_address;
  reg  [63:0] bank_write_data;
  reg         bank_write_flag;
  reg         bank_read_enable;
  reg  [6:0]  bank_read_address;
  reg         read_flag;
  wire [63:0] macro_read_data;
  wire [127:0] flags;

  // Write and read registers with the BIST mux in front. The BIST takes a port only in
  // the cycles in which it uses it, so that a read issued in the cycle the BIST starts
  // still returns its word. The BIST's first access comes a cycle after it starts, and
  // from then on the instances are unaligned and write nothing.
  always @(posedge clock) begin
    if (!reset_n)
      bank_write_enable <= 1'b0;
    else
      bank_write_enable <= bist_write_enable | write_enable;
  end

  always @(posedge clock) begin
    bank_write_address <= bist_write_enable ? bist_address : write_address;
    bank_write_data <= bist_write_enable ? bist_write_data : write_data[63:0];
    bank_write_flag <= write_data[64];
    bank_read_enable <= bist_read_enable | read_enable;
    bank_read_address <= bist_read_enable ? bist_address : read_address;
  end

  bank_memory u_memory (
    .clock         (clock),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (macro_read_data)
  );

  // Header flags in groups of 16, each behind its own clock gate, so that a write clocks
  // one group only.
  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_flag
      localparam SIZE = (LANE_DEPTH - 16 * group < 16) ? LANE_DEPTH - 16 * group : 16;
      localparam [2:0] GROUP_INDEX = group;

      wire flag_clock;
      reg [SIZE-1:0] group_flags;

      clock_gate u_flag_gate (
        .clock       (clock),
        .enable      (bank_write_enable & (bank_write_address[6:4] == GROUP_INDEX)),
        .test_enable (test_mode),
        .gated_clock (flag_clock)
      );

      genvar bit_index;
      for (bit_index = 0; bit_index < SIZE; bit_index = bit_index + 1) begin : g_bit
        localparam [3:0] BIT_ADDRESS = bit_index;

        always @(posedge flag_clock) begin
          if (bank_write_address[3:0] == BIT_ADDRESS)
            group_flags[bit_index] <= bank_write_flag;
        end
      end

      assign flags[16 * group +: SIZE] = group_flags;
    end

    if (LANE_DEPTH < 128) begin : g_unused_flags
      assign flags[127:LANE_DEPTH] = {(128 - LANE_DEPTH){1'b0}};
    end
  endgenerate

  // flag read at the macro read edge
  always @(posedge clock) begin
    if (bank_read_enable)
      read_flag <= flags[bank_read_address];
  end

  always @(posedge clock) begin
    read_data <= {read_flag, macro_read_data};
  end

  // BIST compare
  always @(posedge clock) begin
    bist_mismatch <= bist_compare & (read_data[63:0] != bist_expected_data);
  end

endmodule
