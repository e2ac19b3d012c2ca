# ECO on the routed database

# Slew, setup and hold left after detailed routing are repaired against extracted parasitics, and
# the block is then routed again from its global-route guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source $::env(FLOW_DIR)/final_report_rc.tcl
source $::env(FLOW_DIR)/pin_access_padding.tcl

proc extracted_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
  }
  foreach scene {slow fast} {
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 3
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}
extracted_timing

# cells before the change
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

remove_fillers
global_route -start_incremental

repair_design
source $::env(FLOW_DIR)/hold_cells.tcl
# A new detailed route moves setup by a few picoseconds either way, so the repair keeps a margin.
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# hold left by the repair
# repair_timing -hold gives up on a few endpoints (RSZ-0064), such as a bank read register whose
# macro is clocked ahead of it. Each such pin gets a delay cell of its own, where setup has room.
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set hold_fixes 0
foreach scene {slow fast} {
  # A search frees the path ends of the one before, so the names are taken first.
  set hold_pins {}
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100 -slack_max 0] {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port]} {
      lappend hold_pins [get_full_name $pin]
    }
  }
  foreach name $hold_pins {
    set setup_ends [find_timing_paths -path_delay max -to [get_pins $name] -scenes slow]
    set setup_slack [expr {[llength $setup_ends] ? [get_property [lindex $setup_ends 0] slack] : -1e9}]
    if {$setup_slack < 80} {
      utl::warn FLW 702 "ECO: $name misses hold, with $setup_slack ps of setup."
      continue
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
      -buffer_name eco_hold_$hold_fixes -net_name eco_hold_net_$hold_fixes
    incr hold_fixes
  }
}
utl::info FLW 703 "ECO: $hold_fixes delay cells ahead of hold endpoints."
set_dont_use $::env(DONT_USE_CELLS)

# Cells that the repair left alone are locked while the new and resized ones are legalized, so
# that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && \
    [dict get $before $name] eq [list [[$inst getMaster] getName] $x $y]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets to route again
set touched [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] $x $y]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 701 "ECO: [dict size $touched] nets changed."

# With the old wires kept around the changed nets, the detailed router's first iteration stood at
# 877,005 markers at 30% of the die (run 21). Every signal and clock wire is removed instead, and
# the whole block is routed again from its guides.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 704 "ECO: wires of $rerouted nets removed."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extracted_timing

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
