# After the clock tree, ahead of timing repair

# Port budgets count from the mean clock arrival of the built tree, so the functional SDC is read
# again now (the flow no longer knows SDC_FILE by this stage).
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Clock slew is repaired twice: below the gates before they are balanced, and on the whole tree
# once every branch hangs where it stays.
source $::env(FLOW_DIR)/clock_slew.tcl
set clock_slew_limit 55.0
source $::env(FLOW_DIR)/gate_clocks.tcl
source $::env(FLOW_DIR)/bank_clocks.tcl
source $::env(FLOW_DIR)/port_clocks.tcl
source $::env(FLOW_DIR)/scan_order.tcl
repair_clock_slew $clock_slew_limit beside
source $::env(FLOW_DIR)/clock_row_ends.tcl
detailed_placement
estimate_parasitics -placement

# The gates, banks and feeds moved the mean arrival, so the port budgets are set again.
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# tree report
# Skew is read one corner at a time. Across both, the fast corner's earliest register meets the
# slow corner's latest.
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene
  report_clock_latency -scenes $scene
}
set bank_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name==$::env(BANK_MASTER)" *]] {
  if {[string match *_in* [get_name $pin]]} {
    lappend bank_pins $pin
  }
}
foreach scene {fast slow} {
  report_checks -path_delay min -scenes $scene -to $bank_pins -format end -group_path_count 5
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# setup, then hold in the functional mode
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# The HB delay cells fall under the platform's *xp* rule, but one of them does the work of three
# BUFx2 on a hold path, so they are allowed for hold repair alone.
source $::env(FLOW_DIR)/hold_cells.tcl
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
