# Setup and hold of the final database, one line a corner

# Each corner gets the extracted parasitics of its own, since a SPEF read once serves only one of
# them and left fast-corner hold a few ps off.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

foreach scene {slow fast} {
  foreach {side check} {max setup min hold} {
    utl::info FLW 631 [format "func %s %s: WNS %.2f ps, TNS %.2f ps" $scene $check \
      [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene {slow fast} {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 3
}
