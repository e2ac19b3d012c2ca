# Test nets ahead of repair_design

# test_mode and scan_en reach every clock gate and scan flop, but the functional SDC holds them
# constant, and repair_design leaves a constant net unbuffered (about 2 ns of slew at the SE pins
# after the first placement). This session alone drops the case analysis, so both nets get a
# buffer tree for slew, capacitance and fanout.
unset_case_analysis [get_ports {test_mode scan_en}]
