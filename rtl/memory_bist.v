// March C- memory BIST, run on the twelve banks in parallel.
// The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0)
// and up(r0), with a read and a write of one address in separate cycles.
// Operations leave through registers, the expected value follows each read
// down a three-stage pipe to meet the bank read register, and the banks'
// mismatch flags are collected per bank until the last read has drained.
module memory_bist (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        start,
  output reg         active,
  output reg         bist_write_enable,
  output reg         bist_read_enable,
  output reg  [6:0]  bist_address,
  output wire [63:0] bist_write_data,
  output wire [63:0] bist_expected_data,
  output wire        bist_compare,
  input  wire [11:0] bist_mismatch,
  output wire        running,
  output reg         done,
  output reg         finished,
  output reg         pass,
  output reg  [11:0] fail
);

  reg  [2:0] element;
  reg  [6:0] address;
  reg        phase;
  reg        draining;
  reg  [2:0] drain_count;
  reg        write_bit;
  reg        expect_bit;
  reg  [2:0] compare_pipe;
  reg  [2:0] expect_pipe;

  wire       launch;
  wire       finishing;
  wire       read_write_element;
  wire       descending;
  wire       last_address;
  wire       operation_read;
  wire       operation_write;

  assign launch = start & ~active;
  assign finishing = active & draining & (drain_count == 3'd4);

  // element decode
  assign read_write_element = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_address = descending ? (address == 7'd0) : (address == 7'd127);
  assign operation_read = active & ~draining & ((read_write_element & ~phase) | (element == 3'd5));
  assign operation_write = active & ~draining & ((read_write_element & phase) | (element == 3'd0));

  // march sequence
  always @(posedge clock) begin
    if (launch) begin
      element <= 3'd0;
      address <= 7'd0;
      phase <= 1'b0;
      draining <= 1'b0;
      drain_count <= 3'd0;
    end else if (active) begin
      if (draining) begin
        drain_count <= drain_count + 3'd1;
      end else if (read_write_element && !phase) begin
        phase <= 1'b1;
      end else if (!last_address) begin
        phase <= 1'b0;
        address <= descending ? address - 7'd1 : address + 7'd1;
      end else if (element == 3'd5) begin
        draining <= 1'b1;
      end else begin
        phase <= 1'b0;
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
      end
    end
  end

  // operation registers
  always @(posedge clock) begin
    if (!reset_n) begin
      bist_read_enable <= 1'b0;
      bist_write_enable <= 1'b0;
      compare_pipe <= 3'd0;
    end else begin
      bist_read_enable <= operation_read;
      bist_write_enable <= operation_write;
      compare_pipe <= {compare_pipe[1:0], bist_read_enable};
    end
  end

  always @(posedge clock) begin
    bist_address <= address;
    write_bit <= (element == 3'd1) | (element == 3'd3);
    expect_bit <= (element == 3'd2) | (element == 3'd4);
    expect_pipe <= {expect_pipe[1:0], expect_bit};
  end

  assign bist_write_data = {64{write_bit}};
  assign bist_expected_data = {64{expect_pipe[2]}};
  assign bist_compare = compare_pipe[2];

  // run state and results
  always @(posedge clock) begin
    if (!reset_n) begin
      active <= 1'b0;
      done <= 1'b0;
      finished <= 1'b0;
      pass <= 1'b0;
      fail <= 12'd0;
    end else begin
      finished <= finishing;
      if (launch) begin
        active <= 1'b1;
        done <= 1'b0;
        pass <= 1'b0;
        fail <= 12'd0;
      end else if (active) begin
        fail <= fail | bist_mismatch;
        if (finishing) begin
          active <= 1'b0;
          done <= 1'b1;
          pass <= ~|(fail | bist_mismatch);
        end
      end
    end
  end

  assign running = active;

endmodule
