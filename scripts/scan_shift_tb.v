// Scan shift through every chain of the netlist, in shift mode on scan_clk
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 16;
  localparam MAX_CYCLES = 4096;

  reg scan_clk;
  reg [15:0] scan_in;
  wire [15:0] scan_out;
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

  // Functional clocks stay low, the clock mux passes scan_clk in test mode.
  flexe_slice dut (
    .core_clk               (1'b0),
    .core_rst_n             (1'b1),
    .rx_valid               (12'h000),
    .rx_block               (792'h0),
    .tx_strobe              (1'b0),
    .tx_valid               (tx_valid),
    .tx_overhead            (tx_overhead),
    .tx_block               (tx_block),
    .apb_clk                (1'b0),
    .apb_rst_n              (1'b1),
    .apb_psel               (1'b0),
    .apb_penable            (1'b0),
    .apb_pwrite             (1'b0),
    .apb_paddr              (12'h000),
    .apb_pwdata             (32'h0),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .status_frame_lock      (status_frame_lock),
    .status_multiframe_lock (status_multiframe_lock),
    .status_conflict        (status_conflict),
    .status_interrupt       (status_interrupt),
    .scan_clk               (scan_clk),
    .test_mode              (1'b1),
    .scan_en                (1'b1),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // chain lengths and output parities from the netlist trace
  integer length [0:CHAINS-1];
  integer parity [0:CHAINS-1];
  reg pattern [0:CHAINS-1][0:MAX_CYCLES-1];
  integer errors [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer chain_file;
  integer fields;
  integer chain;
  integer value_chain;
  integer value_length;
  integer value_parity;
  integer cycles;
  integer cycle;
  integer seed;
  integer total_errors;
  reg expected;
  reg [8*256-1:0] chain_path;

  initial begin
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $display("SCAN FAIL no +chains= file");
      $finish;
    end
    chain_file = $fopen(chain_path, "r");
    if (chain_file == 0) begin
      $display("SCAN FAIL cannot open %0s", chain_path);
      $finish;
    end
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      fields = $fscanf(chain_file, "%d %d %d\n", value_chain, value_length, value_parity);
      if (fields != 3 || value_chain != chain || value_length < 1 || value_length + 64 > MAX_CYCLES) begin
        $display("SCAN FAIL bad line %0d in %0s", chain, chain_path);
        $finish;
      end
      length[chain] = value_length;
      parity[chain] = value_parity;
      errors[chain] = 0;
      checked[chain] = 0;
      if (value_length + 64 > cycles)
        cycles = value_length + 64;
    end
    $fclose(chain_file);

    // random pattern, one stream a chain
    seed = 7;
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1)
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        pattern[chain][cycle] = $random(seed);

    // Bit t is on scan_in before rising edge t and reaches scan_out after edge t + length - 1.
    scan_clk = 0;
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern[chain][cycle];
      #5 scan_clk = 1;
      #5 scan_clk = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain] + 1] ^ parity[chain][0];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain] = errors[chain] + 1;
          end
        end
    end

    total_errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong", chain, length[chain],
               parity[chain] ? "inverted" : "true", checked[chain], errors[chain]);
      total_errors = total_errors + errors[chain];
    end
    if (total_errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d wrong bits", total_errors);
    $finish;
  end

endmodule
