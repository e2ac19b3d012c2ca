# Supply connectivity of macros, taps and the grid

# Standard cells are not on their rows until detailed placement, so this session drops every
# movable cell from its copy of the design before check_power_grid.
source [file dirname [info script]]/read_placed.tcl

set block [ord::get_db_block]
set movable {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    lappend movable $inst
  }
}
foreach inst $movable {
  odb::dbInst_destroy $inst
}

set failures 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(CHECKS)/power_grid_$net.rpt} message]} {
    puts "check_power_grid: $net: $message"
    incr failures
  }
}
if {$failures} {
  puts "check_power_grid: FAIL"
} else {
  puts "check_power_grid: pass"
}
