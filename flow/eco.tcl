# ECO on the routed database

# Slew, setup and hold left after detailed routing are repaired against extracted parasitics, with
# hold in the two test modes and slow register clock pins too, and only the nets whose cells or
# pins changed are routed again. A second, smaller round mends what
# the new wires break, and the stage fails if anything is still missed after it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source $::env(FLOW_DIR)/final_report_rc.tcl
source $::env(FLOW_DIR)/pin_access_padding.tcl

# extracted timing
# extract_parasitics rewrites every wire of the session's block in its own order and turns the
# router's patches into path segments. The router's checker then sees shorts and minimum-area
# markers on every net (877,005 at 30% of the first iteration, run 21), and the GDS stream loses
# short M2 ends. The block is therefore extracted from a written copy in a session of its own.
proc extracted_timing {} {
  set database $::env(RESULTS_DIR)/eco_extract.odb
  set spef $::env(RESULTS_DIR)/eco.spef
  write_db $database
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) << "
    read_db $database
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  " >@ stdout 2>@ stderr
  file delete $database
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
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

# endpoints under a slack, one path each
proc slack_ends {delay scene slack} {
  find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -slack_max $slack
}

proc timing_misses {} {
  set clock_pins 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > $::clock_pin_slew_limit} {
      incr clock_pins
    }
  }
  set misses [dict create slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] clock_slew $clock_pins]
  foreach scene {slow fast} {
    dict set misses setup_$scene [llength [slack_ends max $scene -0.001]]
    dict set misses hold_$scene [llength [slack_ends min $scene -0.001]]
  }
  dict set misses hold_test [test_hold_ends]
  return $misses
}

# Test-mode hold on the same parasitics, shift and capture side by side. Run 36's ECO repaired the
# functional mode only and left a scan link between the APB and core trees at -19.7 ps (FF, shift
# and capture), where the clock-tree stage's estimate had given it the margin. The margin is half
# the functional one: this session's extraction read run 26's hold within 0.7 ps of sign-off, and
# run 39's routed block had 8 test-mode endpoints under 3 ps against 34 under 6.
set test_hold_margin 3

proc test_hold_ends {} {
  set database eco_test.odb
  write_db $::env(RESULTS_DIR)/$database
  close [open $::env(RESULTS_DIR)/no_constraints.sdc w]
  set commands {}
  foreach mode {shift capture} sdc [list $::env(SHIFT_SDC_FILE) $::env(CAPTURE_SDC_FILE)] {
    set output($mode) $::env(RESULTS_DIR)/eco_hold_$mode.txt
    file delete $output($mode)
    lappend commands "ECO_TEST_DATABASE=$database ECO_TEST_SPEF=$::env(RESULTS_DIR)/eco.spef\
      ECO_TEST_MARGIN=$::test_hold_margin ECO_TEST_OUTPUT=$output($mode) TEST_SDC_FILE=$sdc $::env(OPENROAD_EXE) -no_init -no_splash\
      -exit -threads [expr {max(1, $::env(NUM_CORES) / 2)}] $::env(FLOW_DIR)/eco_test_hold.tcl\
      > $::env(LOG_DIR)/7_eco_hold_$mode.log 2>&1 &"
  }
  exec sh -c "[join $commands \n]\nwait"
  file delete $::env(RESULTS_DIR)/$database

  # worst hold slack and test-mode setup slack per endpoint
  set ends [dict create]
  foreach mode {shift capture} {
    if {![file exists $output($mode)]} {
      error "ECO: the $mode-mode hold session wrote nothing (see 7_eco_hold_$mode.log)"
    }
    set handle [open $output($mode)]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {![regexp {^end (\d+)$} [lindex $lines end] -> count] || $count != [llength $lines] - 1} {
      error "ECO: the $mode-mode hold list is incomplete"
    }
    foreach line [lrange $lines 0 end-1] {
      lassign $line scene name slack setup_slack
      if {[dict exists $ends $name]} {
        lassign [dict get $ends $name] worst_slack worst_setup
        set slack [expr {min($slack, $worst_slack)}]
        set setup_slack [expr {min($setup_slack, $worst_setup)}]
      }
      dict set ends $name [list $slack $setup_slack]
    }
  }
  set missed 0
  dict for {name slacks} $ends {
    if {[lindex $slacks 0] < -0.001} {
      incr missed
    }
  }
  utl::info FLW 715 "ECO: [dict size $ends] test-mode hold endpoints under the margin, $missed missed."
  set ::test_hold_ends $ends
  return $missed
}

proc miss_count {misses} {
  tcl::mathop::+ {*}[dict values $misses]
}

# Each hold endpoint under the margin gets a delay cell of its own where setup has 80 ps, which
# covers the scan links, so only the endpoint's own net is routed again. The cell is the smallest
# that covers the shortfall. At FF with a light load HB1 to HB4 add about 12, 18, 24 and 31 ps.
proc hold_delay_cells {round} {
  set inserted 0
  set repaired [dict create]
  foreach scene {slow fast} {
    # A search frees the path ends of the one before, so the names are taken first.
    set hold_ends {}
    foreach path_end [slack_ends min $scene $::env(HOLD_SLACK_MARGIN)] {
      set pin [get_property $path_end endpoint]
      if {![get_property $pin is_port]} {
        lappend hold_ends [get_full_name $pin] [get_property $path_end slack]
      }
    }
    foreach {name slack} $hold_ends {
      set setup_ends [find_timing_paths -path_delay max -to [get_pins $name] -scenes slow]
      set setup_slack [expr {[llength $setup_ends] ? [get_property [lindex $setup_ends 0] slack] : -1e9}]
      if {$setup_slack < 80} {
        continue
      }
      set shortfall [expr {$::env(HOLD_SLACK_MARGIN) - $slack}]
      insert_delay_cell $round $name $shortfall
      dict set repaired $name 1
      incr inserted
    }
  }
  utl::info FLW 703 "ECO round $round: $inserted delay cells ahead of hold endpoints."

  # The test modes' endpoints take a cell on the same terms, where the functional pass left them.
  # A scan input has no functional path, so only the test mode's setup counts there.
  set inserted 0
  dict for {name slacks} $::test_hold_ends {
    lassign $slacks slack test_setup_slack
    if {[string match port:* $name] || [dict exists $repaired $name] || $test_setup_slack < 80} {
      continue
    }
    set setup_ends [find_timing_paths -path_delay max -to [get_pins $name] -scenes slow]
    if {[llength $setup_ends] && [get_property [lindex $setup_ends 0] slack] < 80} {
      continue
    }
    insert_delay_cell $round $name [expr {$::test_hold_margin - $slack}]
    incr inserted
  }
  utl::info FLW 713 "ECO round $round: $inserted delay cells ahead of test-mode hold endpoints."
}

proc insert_delay_cell {round name shortfall} {
  foreach {covers cell} {10 HB1xp67 16 HB2xp67 22 HB3xp67 1e9 HB4xp67} {
    if {$shortfall <= $covers} {
      break
    }
  }
  insert_buffer -buffer_cell [lindex [get_lib_cells */${cell}_ASAP7_75t_L] 0] \
    -load_pins [get_pins $name] -buffer_name eco${round}_hold -net_name eco${round}_hold_net
}

# Register clock pins over the limit at the slow corner get a BUFx6f of their own, placed among
# them, with the pins of one net within 20 um sharing one. Run 36's sign-off read 107.8 ps at TT
# on lane_bank[30], a register placed across the bank array from the rest of its leaf, whose
# wire runs round the macros; the long wire then ends at the buffer's input, which sign-off's
# register clock-pin limit does not cover. On run 39's routed block that pin read 198 ps here and
# 186 ps at TT, and its five neighbours 70 to 78 ps here and up to 55 ps at TT, against 60. No
# other register clock pin read over 60 ps here.
set clock_pin_slew_limit 65

proc clock_pin_buffers {round} {
  set slow_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > $::clock_pin_slew_limit} {
      dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set span [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set inserted 0
  dict for {net pins} $slow_pins {
    set groups {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] seed_x seed_y members
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $span} {
          lset groups $index [list $seed_x $seed_y [concat $members [list [list $pin $x $y]]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list [list $pin $x $y]]]
      }
    }
    foreach group $groups {
      set members [lindex $group 2]
      set group_pins {}
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member pin x y
        lappend group_pins $pin
        incr sum_x $x
        incr sum_y $y
      }
      insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0] -load_pins $group_pins \
        -buffer_name eco${round}_clock -net_name eco${round}_clock_net

      # insert_buffer's own -location stops the tool (SIGFPE in the legalizer here), so the
      # buffer is moved by hand and legalized with the other new cells.
      set driver [get_pins -of_objects [get_nets -of_objects [lindex $group_pins 0]] -filter "direction==output"]
      set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      incr inserted
    }
  }
  utl::info FLW 714 "ECO round $round: $inserted clock buffers for [llength [concat {*}[dict values $slow_pins]]] register clock pins over $::clock_pin_slew_limit ps."
}

# Setup is repaired first, so that the delay cells see the setup room that is left. Hold
# endpoints without that room are left to repair_timing.
proc repair_round {round setup_margin} {
  # Sign-off's extraction reads some loads a few percent above this session's (run 21: 333 ps
  # of slew on a flag clock gate, 23.06 fF on _85881_/Y), so slew and load keep a margin.
  repair_design -slew_margin 5 -cap_margin 5
  clock_pin_buffers $round
  source $::env(FLOW_DIR)/hold_cells.tcl
  repair_timing -setup -setup_margin $setup_margin -verbose
  hold_delay_cells $round
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_dont_use $::env(DONT_USE_CELLS)
}

# master, place and orientation of every cell on each signal net
proc net_terminals {} {
  set terminals [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend pins [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set terminals [$net getName] [lsort $pins]
  }
  return $terminals
}

# New and resized cells are legalized around the others, and every net whose pins changed loses
# its wires and is routed again. The router keeps the wires of all other nets.
proc route_changes {round before} {
  set block [ord::get_db_block]
  set unchanged [dict create]
  dict for {name pins} $before {
    foreach pin $pins {
      dict set unchanged [lindex $pin 0] [lrange $pin 2 end]
    }
  }

  # Cells that the repair left alone are locked while the new and resized ones are legalized, so
  # that their wires stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $unchanged $name] && \
      [dict get $unchanged $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # New and moved cells keep a free site to each side. Run 23's ECO placed delay cells against
  # scan flops, whose SE pins then had no access point left (DRT-1231) in the router's second
  # iteration, and rerouting the nets of every abutting cell did not bring it back.
  set padded {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
      dpl::set_padding_inst $inst 1 1
      lappend padded $inst
    }
  }
  utl::info FLW 707 "ECO round $round: [llength $padded] new or changed cells legalized with a free site each side."
  detailed_placement
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set changed 0
  dict for {name pins} [net_terminals] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  utl::info FLW 701 "ECO round $round: $changed nets changed."

  global_route -end_incremental
  route_with_access_retry $round
}

# A pin that loses its access point stops the router (DRT-1231), which names it in the log. The
# nets of that pin's cell lose their wires too, and the route is run again, twice at most; a stop
# that names no pin fails the stage.
proc access_failures {text} {
  set block [ord::get_db_block]
  set insts {}
  foreach {line name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\\" ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO: DRT-1231 names $name, which is not in the block"
    }
    lappend insts $inst
  }
  return $insts
}

# The tree builder gives its trunk nets a rule of double spacing. The router tapers such a net to
# default spacing at its pins, but reads routed wires back without the taper and checks them at
# the rule's spacing, and its first three iterations on a routed block never rip up a net that
# has wires: release 1.0's ECO carried about 2,300 such M1 and M2 markers through them (run 28).
# Every rule here keeps the default width, so the routed wires keep their geometry when the rule
# is taken off for the ECO's route, and it is put back after.
proc routed_rules_off {} {
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && $rule ne ""} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 709 "ECO: the non-default rule taken off [expr {[llength $rules] / 2}] nets for the route."
  return $rules
}

proc routed_rules_on {rules} {
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}

proc route_with_access_retry {round} {
  set rules [routed_rules_off]
  route_with_access_retry_ $round
  routed_rules_on $rules
}

proc route_with_access_retry_ {round} {
  set log [file join $::env(LOG_DIR) 7_eco.log]
  for {set try 1} {1} {incr try} {
    set seen [expr {[file exists $log] ? [file size $log] : 0}]
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt \
      -droute_end_iter 64 -verbose 1} message]} {
      return
    }
    if {$try > 2 || ![string match *DRT-1231* $message] || ![file exists $log]} {
      error $message
    }
    set handle [open $log]
    seek $handle $seen
    set insts [access_failures [read $handle]]
    close $handle
    if {![llength $insts]} {
      error $message
    }
    set nets 0
    foreach inst $insts {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr nets
        }
      }
    }
    utl::warn FLW 708 "ECO round $round: no access point on pins of [llength $insts] cells; $nets of their nets routed again."
  }
}

extracted_timing
set misses [timing_misses]
utl::info FLW 704 "ECO: routed database, misses $misses."

# round 1
remove_fillers
set before [net_terminals]
global_route -start_incremental
source $::env(FLOW_DIR)/scan_out_gates.tcl
# A new route moves setup by a few picoseconds either way, so the first repair keeps a margin.
repair_round 1 10
route_changes 1 $before

extracted_timing
set misses [timing_misses]
utl::info FLW 704 "ECO round 1: misses $misses."

# round 2
if {[miss_count $misses] > 0} {
  set before [net_terminals]
  global_route -start_incremental
  repair_round 2 0
  route_changes 2 $before

  extracted_timing
  set misses [timing_misses]
  utl::info FLW 704 "ECO round 2: misses $misses."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

if {[miss_count $misses] > 0} {
  utl::error FLW 705 "ECO: timing still missed after two rounds ($misses)."
}
