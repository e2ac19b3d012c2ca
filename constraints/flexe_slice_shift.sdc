# flexe_slice scan shift mode, in ps and fF

# clocks
# Both clock muxes pass scan_clk, so every flop shifts on this one clock.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Test mode selects scan_clk at both clock muxes and holds the synchronized resets inactive.
set_case_analysis 1 [get_ports test_mode]
# Scan enable selects SI at every scan flop, so the chains shift.
set_case_analysis 1 [get_ports scan_en]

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

# scan ports
# The tester and the chip-level scan routing get half the shift cycle on each side of the block.
# The block's own path from scan_in to the first flop, and from the last flop to scan_out, is short.
set_input_delay {*}$scan_outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# The tester holds them while the chains shift, but the flops' D pins and the output ports are
# still endpoints. They get the same budget as the scan ports, so every endpoint is timed.
set functional_inputs [get_ports {rx_valid[*] rx_block[*] tx_strobe apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] core_rst_n apb_rst_n}]
set_input_delay {*}$scan_outside -max 5000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set functional_outputs [get_ports {tx_valid[*] tx_overhead tx_block[*] status_* apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$scan_outside -max 5000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs
