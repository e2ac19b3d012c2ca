// Register map, event counters, interrupt logic and status pin registers.
// An access from the APB bridge is decoded in its request cycle, where local
// writes take effect and the local read mux is registered. Table accesses are
// forwarded one cycle later, and every access ends with access_done three
// cycles after access_request, which leaves room for the table's read latency.
module register_file (
  input  wire         clock,
  input  wire         reset_n,
  input  wire         test_mode,

  input  wire         access_request,
  input  wire         access_write,
  // no register field above bit 19, byte address bits ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]  access_address,
  input  wire [31:0]  access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg          access_done,
  output reg          access_error,
  output wire [31:0]  access_read_data,

  output wire [9:0]   rounds_per_overhead,

  input  wire [5:0]   frame_lock,
  input  wire [5:0]   multiframe_lock,
  input  wire [5:0]   aligned,
  input  wire [119:0] group_number,
  input  wire [47:0]  instance_number,
  input  wire [5:0]   calendar_in_use,
  input  wire [5:0]   switch_request,
  input  wire [47:0]  fill,

  input  wire [5:0]   crc_error,
  input  wire [5:0]   lane_error,
  input  wire [5:0]   lock_lost,
  input  wire         conflict,
  input  wire [5:0]   skew_overflow,
  input  wire [5:0]   underflow,
  input  wire [5:0]   overflow,
  input  wire         swap_done,

  input  wire         swap_pending,
  input  wire [19:0]  swap_group,
  output reg          swap_request,
  output wire [19:0]  swap_request_group,

  output reg          table_request,
  output wire         table_write,
  output wire [6:0]   table_index,
  output wire         table_active_copy,
  output wire [15:0]  table_write_data,
  input  wire [31:0]  table_read_data,

  output reg          mbist_start,
  input  wire         mbist_running,
  input  wire         mbist_done,
  input  wire         mbist_finished,
  input  wire         mbist_pass,
  input  wire [11:0]  mbist_fail,

  output reg  [5:0]   status_frame_lock,
  output reg  [5:0]   status_multiframe_lock,
  output reg          status_interrupt
);

  localparam IDENTIFIER = 32'h4658_5301;

  genvar i;

  // address decode
  wire [3:0] word_select;
  wire [2:0] instance_select;
  wire [2:0] field_select;
  wire       global_hit;
  wire       instance_hit;
  wire       table_hit;
  wire       table_standby;
  wire       address_valid;
  wire       write_access;

  assign word_select = access_address[5:2];
  assign instance_select = access_address[7:5];
  assign field_select = access_address[4:2];

  assign global_hit = (access_address[11:6] == 6'd0) & (word_select <= 4'd10);
  assign instance_hit = (access_address[11:8] == 4'h1) & (instance_select <= 3'd5) & (field_select <= 3'd4);
  assign table_hit = (access_address[11:10] == 2'b01) & (access_address[8:5] != 4'hF);
  assign table_standby = ~access_address[9];
  assign address_valid = global_hit | instance_hit | table_hit;
  assign write_access = access_request & access_write;

  wire write_control;
  wire write_interrupt_status;
  wire write_interrupt_enable;
  wire write_swap_control;
  wire write_mbist_control;
  wire write_standby;
  wire refused_pending;
  wire request_error;

  assign write_control = write_access & global_hit & (word_select == 4'd1);
  assign write_interrupt_status = write_access & global_hit & (word_select == 4'd2);
  assign write_interrupt_enable = write_access & global_hit & (word_select == 4'd3);
  assign write_swap_control = write_access & global_hit & (word_select == 4'd4);
  assign write_mbist_control = write_access & global_hit & (word_select == 4'd5);
  assign write_standby = write_access & table_hit & table_standby;

  // Standby and swap_control writes during a pending swap are refused
  assign refused_pending = swap_pending & (write_swap_control | write_standby);
  assign request_error = ~address_valid | refused_pending;

  // control
  reg  [9:0] control;
  wire       control_clock;

  clock_gate u_control_gate (
    .clock       (clock),
    .enable      (write_control | ~reset_n),
    .test_enable (test_mode),
    .gated_clock (control_clock)
  );

  always @(posedge control_clock) begin
    if (!reset_n)
      control <= 10'h3FF;
    else
      control <= access_write_data[9:0];
  end

  assign rounds_per_overhead = control;

  // interrupt enable
  reg  [8:0] interrupt_enable;
  wire [8:0] interrupt_enable_next;
  wire       interrupt_enable_clock;

  assign interrupt_enable_next = write_interrupt_enable ? access_write_data[8:0] : interrupt_enable;

  clock_gate u_interrupt_enable_gate (
    .clock       (clock),
    .enable      (write_interrupt_enable | ~reset_n),
    .test_enable (test_mode),
    .gated_clock (interrupt_enable_clock)
  );

  always @(posedge interrupt_enable_clock) begin
    if (!reset_n)
      interrupt_enable <= 9'd0;
    else
      interrupt_enable <= access_write_data[8:0];
  end

  // interrupt status, set wins over clear
  reg  [8:0] interrupt_status;
  wire [8:0] interrupt_event;
  wire [8:0] interrupt_clear;
  wire [8:0] interrupt_status_next;
  wire       interrupt_status_clock;

  assign interrupt_event[0] = conflict;
  assign interrupt_event[1] = |skew_overflow;
  assign interrupt_event[2] = |underflow;
  assign interrupt_event[3] = |overflow;
  assign interrupt_event[4] = |lane_error;
  assign interrupt_event[5] = |crc_error;
  assign interrupt_event[6] = |lock_lost;
  assign interrupt_event[7] = swap_done;
  assign interrupt_event[8] = mbist_finished;

  assign interrupt_clear = write_interrupt_status ? access_write_data[8:0] : 9'd0;
  assign interrupt_status_next = (interrupt_status & ~interrupt_clear) | interrupt_event;

  clock_gate u_interrupt_status_gate (
    .clock       (clock),
    .enable      ((|interrupt_event) | write_interrupt_status | ~reset_n),
    .test_enable (test_mode),
    .gated_clock (interrupt_status_clock)
  );

  always @(posedge interrupt_status_clock) begin
    if (!reset_n)
      interrupt_status <= 9'd0;
    else
      interrupt_status <= interrupt_status_next;
  end

  // status pins
  always @(posedge clock) begin
    if (!reset_n) begin
      status_frame_lock <= 6'd0;
      status_multiframe_lock <= 6'd0;
      status_interrupt <= 1'b0;
    end else begin
      status_frame_lock <= frame_lock;
      status_multiframe_lock <= multiframe_lock;
      status_interrupt <= |(interrupt_status_next & interrupt_enable_next);
    end
  end

  // global counters
  wire [15:0] conflict_count;
  wire [15:0] skew_overflow_count;

  // one count for each member that missed its alignment in this cycle
  wire [2:0] skew_overflow_events;

  assign skew_overflow_events = {2'b00, skew_overflow[0]} + {2'b00, skew_overflow[1]} + {2'b00, skew_overflow[2]}
                              + {2'b00, skew_overflow[3]} + {2'b00, skew_overflow[4]} + {2'b00, skew_overflow[5]};
  wire [15:0] underflow_count;
  wire [15:0] overflow_count;

  // one count for each group that left its fill range in this cycle
  wire [2:0] underflow_events;
  wire [2:0] overflow_events;

  assign underflow_events = {2'b00, underflow[0]} + {2'b00, underflow[1]} + {2'b00, underflow[2]}
                          + {2'b00, underflow[3]} + {2'b00, underflow[4]} + {2'b00, underflow[5]};
  assign overflow_events = {2'b00, overflow[0]} + {2'b00, overflow[1]} + {2'b00, overflow[2]}
                         + {2'b00, overflow[3]} + {2'b00, overflow[4]} + {2'b00, overflow[5]};

  event_counter u_conflict_counter (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .event_count ({2'b00, conflict}),
    .clear       (write_access & global_hit & (word_select == 4'd6)),
    .count       (conflict_count)
  );

  event_counter u_skew_overflow_counter (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .event_count (skew_overflow_events),
    .clear       (write_access & global_hit & (word_select == 4'd7)),
    .count       (skew_overflow_count)
  );

  event_counter u_underflow_counter (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .event_count (underflow_events),
    .clear       (write_access & global_hit & (word_select == 4'd8)),
    .count       (underflow_count)
  );

  event_counter u_overflow_counter (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .event_count (overflow_events),
    .clear       (write_access & global_hit & (word_select == 4'd9)),
    .count       (overflow_count)
  );

  // per-instance counters and read words
  wire [31:0] instance_word [0:5];

  generate
    for (i = 0; i < 6; i = i + 1) begin : g_instance
      wire        instance_write;
      wire [15:0] crc_error_count;
      wire [15:0] lane_error_count;
      reg  [31:0] word;

      assign instance_write = write_access & instance_hit & (instance_select == i);

      event_counter u_crc_error_counter (
        .clock       (clock),
        .reset_n     (reset_n),
        .test_mode   (test_mode),
        .event_count ({2'b00, crc_error[i]}),
        .clear       (instance_write & (field_select == 3'd2)),
        .count       (crc_error_count)
      );

      event_counter u_lane_error_counter (
        .clock       (clock),
        .reset_n     (reset_n),
        .test_mode   (test_mode),
        .event_count ({2'b00, lane_error[i]}),
        .clear       (instance_write & (field_select == 3'd3)),
        .count       (lane_error_count)
      );

      always @(*) begin
        case (field_select)
          3'd0: word = {16'd0, instance_number[8*i +: 8], 3'd0, switch_request[i], calendar_in_use[i], aligned[i], multiframe_lock[i], frame_lock[i]};
          3'd1: word = {12'd0, group_number[20*i +: 20]};
          3'd2: word = {16'd0, crc_error_count};
          3'd3: word = {16'd0, lane_error_count};
          default: word = {24'd0, fill[8*i +: 8]};
        endcase
      end

      assign instance_word[i] = word;
    end
  endgenerate

  // local read mux
  reg [31:0] global_word;
  reg [31:0] selected_instance_word;

  always @(*) begin
    case (word_select)
      4'd0: global_word = IDENTIFIER;
      4'd1: global_word = {22'd0, control};
      4'd2: global_word = {23'd0, interrupt_status};
      4'd3: global_word = {23'd0, interrupt_enable};
      4'd4: global_word = {swap_pending, 11'd0, swap_group};
      4'd5: global_word = {4'd0, mbist_fail, 13'd0, mbist_pass, mbist_done, mbist_running};
      4'd6: global_word = {16'd0, conflict_count};
      4'd7: global_word = {16'd0, skew_overflow_count};
      4'd8: global_word = {16'd0, underflow_count};
      4'd9: global_word = {16'd0, overflow_count};
      default: global_word = {26'd0, aligned};
    endcase
  end

  always @(*) begin
    case (instance_select)
      3'd0: selected_instance_word = instance_word[0];
      3'd1: selected_instance_word = instance_word[1];
      3'd2: selected_instance_word = instance_word[2];
      3'd3: selected_instance_word = instance_word[3];
      3'd4: selected_instance_word = instance_word[4];
      default: selected_instance_word = instance_word[5];
    endcase
  end

  // access pipeline
  reg stage1_valid;
  reg stage2_valid;
  reg stage1_error;
  reg stage2_error;
  reg stage1_table_read;
  reg stage2_table_read;

  always @(posedge clock) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage1_table_read <= 1'b0;
      stage2_table_read <= 1'b0;
      access_done <= 1'b0;
      table_request <= 1'b0;
      swap_request <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      stage1_valid <= access_request;
      stage2_valid <= stage1_valid;
      stage1_table_read <= access_request & table_hit & ~access_write;
      stage2_table_read <= stage1_table_read;
      access_done <= stage2_valid;
      table_request <= access_request & table_hit & ~(access_write & (~table_standby | swap_pending));
      swap_request <= write_swap_control & ~swap_pending;
      mbist_start <= write_mbist_control & access_write_data[0];
    end
  end

  always @(posedge clock) begin
    stage1_error <= request_error;
    stage2_error <= stage1_error;
    access_error <= stage2_error;
  end

  // Table fields come straight from the bridge, which holds the access
  // until the next one.
  assign table_write = access_write;
  assign table_index = access_address[8:2];
  assign table_active_copy = access_address[9];
  assign table_write_data = access_write_data[15:0];
  assign swap_request_group = access_write_data[19:0];

  // read data register
  reg  [31:0] read_data;
  wire        read_data_load;
  wire        read_data_clock;

  assign read_data_load = access_request | stage2_table_read;

  clock_gate u_read_data_gate (
    .clock       (clock),
    .enable      (read_data_load),
    .test_enable (test_mode),
    .gated_clock (read_data_clock)
  );

  always @(posedge read_data_clock) begin
    if (stage2_table_read)
      read_data <= table_read_data;
    else if (global_hit)
      read_data <= global_word;
    else if (instance_hit)
      read_data <= selected_instance_word;
    else
      read_data <= 32'd0;
  end

  assign access_read_data = read_data;

endmodule
