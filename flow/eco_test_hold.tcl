# Hold in one test mode on the ECO's extracted parasitics, in a session of its own

# The ECO session times the functional mode only, and OpenSTA can't drop one mode's clocks for
# another's, so each test mode is read into a fresh session. Every endpoint under the hold margin
# is written with its hold slack and its setup slack in the same mode, for the ECO to repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_TEST_DATABASE) no_constraints.sdc
set ::clock_tree_built 1
source $::env(TEST_SDC_FILE)
source $::env(FLOW_DIR)/test_clock_gates.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_TEST_SPEF)
}

set output [open $::env(ECO_TEST_OUTPUT) w]
set count 0
foreach scene {slow fast} {
  set hold_ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
    -slack_max $::env(ECO_TEST_MARGIN)] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      set name "port:$name"
    }
    lappend hold_ends $name [get_property $path_end slack]
  }
  foreach {name slack} $hold_ends {
    set setup_slack 1e9
    if {![string match port:* $name]} {
      set setup_ends [find_timing_paths -path_delay max -to [get_pins $name] -scenes slow]
      if {[llength $setup_ends]} {
        set setup_slack [get_property [lindex $setup_ends 0] slack]
      }
    }
    puts $output [list $scene $name $slack $setup_slack]
    incr count
  }
}
puts $output "end $count"
close $output
utl::info FLW 711 "ECO test-mode hold: $count endpoints under $::env(ECO_TEST_MARGIN) ps in [file tail $::env(TEST_SDC_FILE)]."
