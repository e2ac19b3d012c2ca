# flexe_slice scan capture mode, in ps and fF

# clocks
# Both clock muxes pass scan_clk, so the core and APB flops capture on one clock. Paths between
# the two trees are timed here as synchronous paths, which no functional mode does.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Test mode selects scan_clk at both clock muxes and holds the synchronized resets inactive.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is low, so every scan flop captures its functional D input.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The bank SRAM has a typical view only, so its delays carry 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# ports
# The tester applies inputs and strobes outputs once per capture cycle, with half the cycle outside.
set test_inputs [get_ports {rx_valid[*] rx_block[*] tx_strobe apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] core_rst_n apb_rst_n scan_in[*]}]
set_input_delay {*}$scan_outside -max 5000 $test_inputs
set_input_delay {*}$scan_outside -min 0 $test_inputs
set test_outputs [all_outputs]
set_output_delay {*}$scan_outside -max 5000 $test_outputs
set_output_delay {*}$scan_outside -min 0 $test_outputs
