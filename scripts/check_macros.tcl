# Legal macros, taps and end caps

# Standard cells are not legal until detailed placement, so this session drops every movable
# cell from its copy of the design and runs check_placement on what is fixed.
source [file dirname [info script]]/read_placed.tcl

set block [ord::get_db_block]
set movable {}
set fixed 0
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    incr fixed
  } else {
    lappend movable $inst
  }
}
foreach inst $movable {
  odb::dbInst_destroy $inst
}
puts "Checking $fixed fixed instances, [llength $movable] movable ones left out."

if {[catch {check_placement -verbose} message]} {
  puts "check_placement: FAIL ($message)"
} else {
  puts "check_placement: pass"
}
