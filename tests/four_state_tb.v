// Four-state check of the control outputs after reset, traffic off and then with the strobe
`timescale 1ns/1ps

module four_state_tb;

  localparam IDLE_CYCLES = 500;
  localparam STROBE_CYCLES = 500;

  reg core_clk;
  reg apb_clk;
  reg core_rst_n;
  reg apb_rst_n;
  reg tx_strobe;
  reg apb_psel;
  reg apb_penable;
  reg apb_pwrite;
  reg [11:0] apb_paddr;
  wire [11:0] tx_valid;
  wire tx_overhead;
  wire [791:0] tx_block;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [5:0] status_frame_lock;
  wire [5:0] status_multiframe_lock;
  wire status_conflict;
  wire status_interrupt;
  wire [15:0] scan_out;

  flexe_slice dut (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .rx_valid               (12'h000),
    .rx_block               (792'h0),
    .tx_strobe              (tx_strobe),
    .tx_valid               (tx_valid),
    .tx_overhead            (tx_overhead),
    .tx_block               (tx_block),
    .apb_clk                (apb_clk),
    .apb_rst_n              (apb_rst_n),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (32'h0),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .status_frame_lock      (status_frame_lock),
    .status_multiframe_lock (status_multiframe_lock),
    .status_conflict        (status_conflict),
    .status_interrupt       (status_interrupt),
    .scan_clk               (1'b0),
    .test_mode              (1'b0),
    .scan_en                (1'b0),
    .scan_in                (16'h0000),
    .scan_out               (scan_out)
  );

  // clocks
  initial begin
    core_clk = 0;
    forever #0.4445 core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 0;
    #1.37;
    forever #2.5 apb_clk = ~apb_clk;
  end

  wire [80:0] control = {tx_valid, tx_overhead, status_frame_lock, status_multiframe_lock, status_conflict,
                         status_interrupt, apb_pready, apb_pslverr, apb_prdata};

  integer checking;
  integer checked;
  integer unknown;
  integer phase_unknown;

  // every core cycle
  always @(negedge core_clk)
    if (checking) begin
      checked = checked + 1;
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        phase_unknown = phase_unknown + 1;
        if (unknown <= 10)
          $display("unknown at %0.3f ns: tx_valid %b tx_overhead %b frame_lock %b multiframe_lock %b conflict %b interrupt %b pready %b pslverr %b prdata %h",
                   $realtime, tx_valid, tx_overhead, status_frame_lock, status_multiframe_lock, status_conflict,
                   status_interrupt, apb_pready, apb_pslverr, apb_prdata);
      end
    end

  task core_cycles(input integer count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    checking = 0;
    checked = 0;
    unknown = 0;
    core_rst_n = 0;
    apb_rst_n = 0;
    tx_strobe = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;

    // Both resets stay low for about ten APB cycles, with both clocks running.
    core_cycles(60);
    @(negedge core_clk);
    core_rst_n = 1;
    apb_rst_n = 1;
    checking = 1;

    phase_unknown = 0;
    core_cycles(IDLE_CYCLES);
    $display("traffic off: %0d cycles, %0d with an unknown control output", IDLE_CYCLES, phase_unknown);

    // strobe every cycle, and one register read on the way
    phase_unknown = 0;
    @(negedge core_clk);
    tx_strobe = 1;
    core_cycles(STROBE_CYCLES / 2);
    @(posedge apb_clk);
    apb_psel <= 1;
    apb_paddr <= 12'h000;
    @(posedge apb_clk);
    apb_penable <= 1;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1)
      @(posedge apb_clk);
    apb_psel <= 0;
    apb_penable <= 0;
    core_cycles(STROBE_CYCLES / 2);
    $display("strobe on: %0d cycles, %0d with an unknown control output", STROBE_CYCLES, phase_unknown);

    checking = 0;
    if (unknown == 0 && checked >= IDLE_CYCLES + STROBE_CYCLES)
      $display("FOUR STATE PASS (%0d cycles checked)", checked);
    else
      $display("FOUR STATE FAIL (%0d of %0d cycles with an unknown control output)", unknown, checked);
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("FOUR STATE FAIL watchdog");
    $finish;
  end

endmodule
