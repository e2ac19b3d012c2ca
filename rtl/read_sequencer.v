// Read sequencer. Each strobe takes the next egress position (ten per round,
// one overhead strobe after every R rounds), looks up the twelve lanes'
// entries and turns them into bank reads. The lowest-numbered lane wins a
// bank that two lanes select, and the others send the error block.
module read_sequencer #(
  parameter DESKEW_DEPTH = 256
) (
  input  wire          clock,
  input  wire          reset_n,
  input  wire          test_mode,
  input  wire          tx_strobe,
  input  wire [9:0]    rounds_per_overhead,
  output reg  [9:0]    position_select,
  output wire          round_start,
  input  wire [107:0]  lookup_entry,
  input  wire [107:0]  lookup_swapped,
  input  wire          swap_now,
  input  wire [5:0]    aligned,
  input  wire [41:0]   read_base,
  output wire [11:0]   bank_read_enable,
  output wire [83:0]   bank_read_address,
  output reg           stage2_valid,
  output reg           stage2_overhead,
  output reg           stage2_conflict,
  output reg  [47:0]   stage2_lane_bank,
  output reg  [23:0]   stage2_lane_kind
);

  localparam integer LAST_ADDRESS = DESKEW_DEPTH / 2 - 1;
  localparam [6:0] ADDRESS_MASK = LAST_ADDRESS[6:0];
  localparam [1:0] KIND_DATA = 2'd0;
  localparam [1:0] KIND_IDLE = 2'd1;
  localparam [1:0] KIND_ERROR = 2'd2;

  // strobe input register, which also ignores the first cycle after reset
  reg strobe_allowed;
  reg strobe;

  always @(posedge clock) begin
    strobe_allowed <= reset_n;
    strobe <= tx_strobe & reset_n & strobe_allowed;
  end

  // egress position, one-hot over the ten positions of a round
  reg       overhead;
  reg [9:0] round_count;
  reg [9:0] last_round;
  wire      sequence_clock;

  assign round_start = strobe & position_select[0] & ~overhead;

  clock_gate u_sequence_gate (
    .clock       (clock),
    .enable      (~reset_n | strobe),
    .test_enable (test_mode),
    .gated_clock (sequence_clock)
  );

  // R is taken at each overhead strobe, and the first period after reset
  // runs with the reset value of R (1023 rounds).
  always @(posedge sequence_clock) begin
    if (!reset_n) begin
      position_select <= 10'b1;
      round_count <= 10'd0;
      overhead <= 1'b0;
      last_round <= 10'd1022;
    end else if (overhead) begin
      position_select <= 10'b1;
      round_count <= 10'd0;
      overhead <= 1'b0;
      last_round <= (rounds_per_overhead == 10'd0) ? 10'd0 : rounds_per_overhead - 10'd1;
    end else if (position_select[9]) begin
      position_select <= 10'b1;
      round_count <= round_count + 10'd1;
      overhead <= round_count == last_round;
    end else begin
      position_select <= {position_select[8:0], 1'b0};
    end
  end

  // Lookup register. Both the plain entries and the swapped position 0 are
  // decoded, so the late swap decision only drives the final select.
  reg  [143:0] lane_bank_select;
  reg  [71:0]  lane_instance_select;
  reg  [47:0]  lane_bank;
  reg  [47:0]  lane_offset;
  reg  [11:0]  lane_idle;
  reg          stage1_valid;
  reg          stage1_overhead;
  wire         lookup_clock;

  clock_gate u_lookup_gate (
    .clock       (clock),
    .enable      (strobe),
    .test_enable (test_mode),
    .gated_clock (lookup_clock)
  );

  always @(posedge clock) begin
    if (!reset_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= strobe;
  end

  always @(posedge lookup_clock) begin
    stage1_overhead <= overhead;
  end

  genvar i;
  genvar j;
  genvar b;
  generate
    for (j = 0; j < 12; j = j + 1) begin : g_lookup
      wire [7:0]  entry = swap_now ? lookup_swapped[9*j +: 8] : lookup_entry[9*j +: 8];
      wire [8:0]  plain = lookup_entry[9*j +: 9];
      wire [8:0]  swapped = lookup_swapped[9*j +: 9];
      wire        plain_used = plain[8] & (plain[7:5] <= 3'd5) & (plain[4:0] <= 5'd19);
      wire        swapped_used = swapped[8] & (swapped[7:5] <= 3'd5) & (swapped[4:0] <= 5'd19);
      wire [11:0] plain_bank;
      wire [11:0] swapped_bank;
      wire [5:0]  plain_instance;
      wire [5:0]  swapped_instance;

      for (b = 0; b < 12; b = b + 1) begin : g_bank
        localparam [3:0] BANK = b;
        assign plain_bank[b] = ~overhead & plain_used & ({plain[7:5], plain[0]} == BANK);
        assign swapped_bank[b] = ~overhead & swapped_used & ({swapped[7:5], swapped[0]} == BANK);
      end

      for (i = 0; i < 6; i = i + 1) begin : g_instance
        localparam [2:0] INSTANCE = i;
        assign plain_instance[i] = plain[7:5] == INSTANCE;
        assign swapped_instance[i] = swapped[7:5] == INSTANCE;
      end

      always @(posedge lookup_clock) begin
        lane_bank_select[12*j +: 12] <= swap_now ? swapped_bank : plain_bank;
        lane_instance_select[6*j +: 6] <= swap_now ? swapped_instance : plain_instance;
        lane_idle[j] <= swap_now ? ~swapped_used : ~plain_used;
        lane_bank[4*j +: 4] <= {entry[7:5], entry[0]};
        lane_offset[4*j +: 4] <= entry[4:1];
      end
    end
  endgenerate

  // bank reads and conflicts
  wire [11:0]  aligned_bank = {aligned[5], aligned[5], aligned[4], aligned[4], aligned[3], aligned[3], aligned[2], aligned[2], aligned[1], aligned[1], aligned[0], aligned[0]};
  wire [143:0] lower_request;
  wire [83:0]  lane_address;
  wire [11:0]  lane_reads;
  wire [11:0]  lane_lost;
  wire [11:0]  lane_wins;
  wire [143:0] bank_column;

  // each bank's selects, one bit a lane
  generate
    for (b = 0; b < 12; b = b + 1) begin : g_column
      for (j = 0; j < 12; j = j + 1) begin : g_lane_bit
        assign bank_column[12*b+j] = lane_bank_select[12*j+b];
      end
    end
  endgenerate

  generate
    for (j = 0; j < 12; j = j + 1) begin : g_lane
      wire [6:0] selected_base;
      wire [6:0] sum;

      // A lane's request for a bank is lost to any lower lane that selects the same bank. Each
      // is the OR of the lower lanes' selects as one reduction, so its depth grows with the log
      // of the lane count; a chain through the lanes was eleven gates deep and missed setup into
      // stage2_conflict at the slow corner.
      for (b = 0; b < 12; b = b + 1) begin : g_request
        if (j == 0) begin : g_first
          assign lower_request[12*j+b] = 1'b0;
        end else begin : g_next
          assign lower_request[12*j+b] = |(bank_column[12*b +: j]);
        end
      end

      assign selected_base = ({7{lane_instance_select[6*j+0]}} & read_base[0 +: 7])
                           | ({7{lane_instance_select[6*j+1]}} & read_base[7 +: 7])
                           | ({7{lane_instance_select[6*j+2]}} & read_base[14 +: 7])
                           | ({7{lane_instance_select[6*j+3]}} & read_base[21 +: 7])
                           | ({7{lane_instance_select[6*j+4]}} & read_base[28 +: 7])
                           | ({7{lane_instance_select[6*j+5]}} & read_base[35 +: 7]);
      assign sum = selected_base + {3'b0, lane_offset[4*j +: 4]};
      assign lane_address[7*j +: 7] = sum & ADDRESS_MASK;
      assign lane_reads[j] = |(lane_bank_select[12*j +: 12] & aligned_bank);
      assign lane_lost[j] = |(lane_bank_select[12*j +: 12] & lower_request[12*j +: 12]);
      assign lane_wins[j] = lane_reads[j] & ~lane_lost[j];
    end
  endgenerate

  // Lanes that select one bank all read the same instance, so the winner
  // among them does not depend on alignment.
  generate
    for (b = 0; b < 12; b = b + 1) begin : g_read
      reg [6:0] address;
      reg       selected;
      integer   lane;

      always @(*) begin
        address = 7'b0;
        selected = 1'b0;
        for (lane = 0; lane < 12; lane = lane + 1) begin
          if (lane_bank_select[12*lane+b] & ~lower_request[12*lane+b])
            address = address | lane_address[7*lane +: 7];
          selected = selected | lane_bank_select[12*lane+b];
        end
      end

      assign bank_read_enable[b] = stage1_valid & selected & aligned_bank[b];
      assign bank_read_address[7*b +: 7] = address;
    end
  endgenerate

  // stage 2
  wire stage2_clock;

  clock_gate u_stage2_gate (
    .clock       (clock),
    .enable      (stage1_valid),
    .test_enable (test_mode),
    .gated_clock (stage2_clock)
  );

  always @(posedge clock) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage2_conflict <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_conflict <= stage1_valid & (|(lane_reads & lane_lost));
    end
  end

  always @(posedge stage2_clock) begin
    stage2_overhead <= stage1_overhead;
    stage2_lane_bank <= lane_bank;
  end

  generate
    for (j = 0; j < 12; j = j + 1) begin : g_kind
      always @(posedge stage2_clock) begin
        if (lane_idle[j])
          stage2_lane_kind[2*j +: 2] <= KIND_IDLE;
        else if (lane_wins[j])
          stage2_lane_kind[2*j +: 2] <= KIND_DATA;
        else
          stage2_lane_kind[2*j +: 2] <= KIND_ERROR;
      end
    end
  endgenerate

endmodule
