// Slot crossbar: twelve bank reads onto twelve egress lanes, with the fixed
// blocks inserted and the output registers at the east pins.
module slot_crossbar (
  input  wire          clock,
  input  wire          reset_n,
  input  wire          test_mode,
  input  wire [779:0]  bank_read_data,
  input  wire          stage2_valid,
  input  wire          stage2_overhead,
  input  wire          stage2_conflict,
  input  wire [47:0]   stage2_lane_bank,
  input  wire [23:0]   stage2_lane_kind,
  output reg  [11:0]   tx_valid,
  output reg           tx_overhead,
  output wire [791:0]  tx_block,
  output reg           status_conflict
);

  localparam [1:0]  KIND_DATA = 2'd0;
  localparam [1:0]  KIND_IDLE = 2'd1;
  localparam [1:0]  KIND_ERROR = 2'd2;
  localparam [63:0] IDLE = 64'h1E00_0000_0000_0000;
  localparam [63:0] ERROR = 64'h1E1E_1E1E_1E1E_1E1E;
  localparam [63:0] PLACEHOLDER = 64'h4B50_0000_0000_0000;

  // stage 3 to 5 lane controls
  reg         stage3_valid;
  reg         stage3_overhead;
  reg         stage3_conflict;
  reg [47:0]  stage3_lane_bank;
  reg [23:0]  stage3_lane_kind;
  reg         stage4_valid;
  reg         stage4_overhead;
  reg         stage4_conflict;
  reg [143:0] stage4_lane_select;
  reg [11:0]  stage4_lane_data;
  reg [11:0]  stage4_lane_idle;
  reg [11:0]  stage4_lane_error;
  reg         stage5_valid;
  reg         stage5_overhead;
  reg         stage5_conflict;
  wire        stage3_clock;
  wire        stage4_clock;

  clock_gate u_stage3_gate (
    .clock       (clock),
    .enable      (stage2_valid),
    .test_enable (test_mode),
    .gated_clock (stage3_clock)
  );

  clock_gate u_stage4_gate (
    .clock       (clock),
    .enable      (stage3_valid),
    .test_enable (test_mode),
    .gated_clock (stage4_clock)
  );

  always @(posedge clock) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
      stage3_conflict <= 1'b0;
      stage4_valid <= 1'b0;
      stage4_conflict <= 1'b0;
      stage5_valid <= 1'b0;
      stage5_conflict <= 1'b0;
      tx_valid <= 12'b0;
      tx_overhead <= 1'b0;
      status_conflict <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_conflict <= stage2_conflict;
      stage4_valid <= stage3_valid;
      stage4_conflict <= stage3_conflict;
      stage5_valid <= stage4_valid;
      stage5_conflict <= stage4_conflict;
      tx_valid <= {12{stage5_valid}};
      tx_overhead <= stage5_valid & stage5_overhead;
      status_conflict <= stage5_conflict;
    end
  end

  always @(posedge stage3_clock) begin
    stage3_overhead <= stage2_overhead;
    stage3_lane_bank <= stage2_lane_bank;
    stage3_lane_kind <= stage2_lane_kind;
  end

  always @(posedge stage4_clock) begin
    stage4_overhead <= stage3_overhead;
  end

  // Bank selects are decoded one stage ahead, so the crossbar cycle is a
  // plain AND-OR of the twelve read registers.
  genvar j;
  genvar b;
  generate
    for (j = 0; j < 12; j = j + 1) begin : g_lane
      wire [3:0]  bank = stage3_lane_bank[4*j +: 4];
      wire [1:0]  kind = stage3_lane_kind[2*j +: 2];
      wire        data = ~stage3_overhead & (kind == KIND_DATA);
      wire [11:0] select = stage4_lane_select[12*j +: 12];
      wire [64:0] word;
      wire [63:0] fixed;
      wire        stored = stage4_lane_data[j];
      wire        crossbar_clock;
      wire        output_clock;
      reg  [65:0] crossbar_block;
      reg  [65:0] output_block;

      for (b = 0; b < 12; b = b + 1) begin : g_select
        localparam [3:0] BANK = b;

        always @(posedge stage4_clock) begin
          stage4_lane_select[12*j+b] <= data & (bank == BANK);
        end
      end

      always @(posedge stage4_clock) begin
        stage4_lane_data[j] <= data;
        stage4_lane_idle[j] <= ~stage3_overhead & (kind == KIND_IDLE);
        stage4_lane_error[j] <= ~stage3_overhead & (kind == KIND_ERROR);
      end

      assign word = ({65{select[0]}} & bank_read_data[0 +: 65])
                  | ({65{select[1]}} & bank_read_data[65 +: 65])
                  | ({65{select[2]}} & bank_read_data[130 +: 65])
                  | ({65{select[3]}} & bank_read_data[195 +: 65])
                  | ({65{select[4]}} & bank_read_data[260 +: 65])
                  | ({65{select[5]}} & bank_read_data[325 +: 65])
                  | ({65{select[6]}} & bank_read_data[390 +: 65])
                  | ({65{select[7]}} & bank_read_data[455 +: 65])
                  | ({65{select[8]}} & bank_read_data[520 +: 65])
                  | ({65{select[9]}} & bank_read_data[585 +: 65])
                  | ({65{select[10]}} & bank_read_data[650 +: 65])
                  | ({65{select[11]}} & bank_read_data[715 +: 65]);

      // the overhead cycle sends the placeholder on even lanes, idle on odd
      if (j % 2 == 0) begin : g_even
        assign fixed = ({64{stage4_lane_idle[j]}} & IDLE) | ({64{stage4_lane_error[j]}} & ERROR) | ({64{stage4_overhead}} & PLACEHOLDER);
      end else begin : g_odd
        assign fixed = ({64{stage4_lane_idle[j] | stage4_overhead}} & IDLE) | ({64{stage4_lane_error[j]}} & ERROR);
      end

      clock_gate u_crossbar_gate (
        .clock       (clock),
        .enable      (stage4_valid),
        .test_enable (test_mode),
        .gated_clock (crossbar_clock)
      );

      clock_gate u_output_gate (
        .clock       (clock),
        .enable      (stage5_valid),
        .test_enable (test_mode),
        .gated_clock (output_clock)
      );

      // fixed blocks carry header 10, stored words their flag's header
      always @(posedge crossbar_clock) begin
        crossbar_block <= {~stored | word[64], stored & ~word[64], word[63:0] | fixed};
      end

      always @(posedge output_clock) begin
        output_block <= crossbar_block;
      end

      assign tx_block[66*j +: 66] = output_block;
    end
  endgenerate

  always @(posedge clock) begin
    stage5_overhead <= stage4_overhead;
  end

endmodule
