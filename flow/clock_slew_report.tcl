# Clock-pin slew at the typical corner, on placement parasitics

# The Makefile loads this stage with the typical libraries alone. Run 30's routed slews at the
# typical corner came within 10% of this estimate on short nets and up to twice it on nets spread
# over 70 um or more, so the estimate is read against 45 ps as well as the 60 ps limit.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_INPUT) 4_cts.sdc
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

set worst 0.0
set worst_pin ""
set count 0
set over_limit 0
set over_margin 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > 60.0} {
    incr over_limit
  }
  if {$slew > 45.0} {
    incr over_margin
  }
}
if {!$count} {
  utl::error FLW 628 "No register clock pins found."
}
utl::info FLW 627 [format "clock slew typical: %d register clock pins, worst %.1f ps at %s, %d over 60 ps, %d over 45 ps (placement estimate)" \
  $count $worst $worst_pin $over_limit $over_margin]
