# Constraints of one mode against the placed design

source [file dirname [info script]]/read_placed.tcl
set mode $::env(MODE)

# Everything the SDC or check_setup prints is kept, so a name that matches nothing is counted.
utl::teeStringBegin
read_sdc $::env(MODE_SDC)
if {$mode ne "func"} {
  source $::env(PROJECT_DIR)/flow/test_clock_gates.tcl
}
check_setup -verbose
set log [utl::teeStringEnd]

set failures 0
foreach line [split $log "\n"] {
  if {[regexp {\[WARNING STA-[0-9]+\] .* not found} $line]} {
    puts "check_setup: $mode: constraint matches nothing: $line"
    incr failures
  }
  if {[regexp {There (are|is) ([0-9]+) (unconstrained endpoints|unclocked register|register/latch pins with multiple clocks|combinational loops|generated clocks that are not)} $line -> verb count what]} {
    puts "check_setup: $mode: $count $what"
    incr failures
  }
}

# figures at placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1

if {$failures} {
  puts "check_setup: FAIL ($mode, $failures findings)"
} else {
  puts "check_setup: pass ($mode)"
}
