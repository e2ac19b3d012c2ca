# Clock gate branches level with the free tree

# The tree builder hangs the clock gates high on the register tree with few buffers below them,
# so gated registers clock up to 105 ps (slow corner) before the free ones. The mean that the
# port budgets count from then falls between the two, with the ingress and status registers
# (free) after it and most egress registers (gated) before it. Each gate gets BUFx2 stages in
# front of its clock pin until the mean arrival of its registers is nearest that of the free
# registers. Arrivals are read at the slow corner, where a stage is widest.
proc driver_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Register clock pins below a net, through buffers and further gates
proc register_pins {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[is_buffer $inst]} {
      lappend pins {*}[register_pins [[$inst findITerm Y] getNet]]
    } elseif {[is_clock_gate $inst]} {
      lappend pins {*}[register_pins [[$inst findITerm GCLK] getNet]]
    } elseif {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "CLK"} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  if {![llength $pins]} {
    return ""
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# free tree
# The root is the output of the core clock mux, found above any register of the ingress band.
set block [ord::get_db_block]
set probe [lindex [get_fanout -from [get_ports {rx_valid[0]}] -endpoints_only -only_cells -flat] 0]
set net [[[sta::sta_to_db_inst $probe] findITerm CLK] getNet]
while {[is_buffer [[driver_pin $net] getInst]]} {
  set net [[[[driver_pin $net] getInst] findITerm A] getNet]
}
set root $net

set gates {}
set free_pins {}
set frontier [list $root]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      } elseif {[is_clock_gate $inst]} {
        lappend gates $inst
      } elseif {[[$pin getMTerm] getName] eq "CLK"} {
        lappend free_pins "[$inst getName]/CLK"
      }
    }
  }
  set frontier $next
}
utl::info FLW 641 "[llength $gates] clock gates and [llength $free_pins] free registers on [$root getName]."

# delay stages
# Most gates hang on nets that drive only gates, so there is no later net of the tree to take
# them from, and gates moved onto the free nets load them and move the free registers too.
set stage_delay 20.0
set most_stages 6
set gate_pins {}
foreach gate $gates {
  dict set gate_pins $gate [register_pins [[$gate findITerm GCLK] getNet]]
}

proc gate_name {gate} {
  return [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
}

proc add_stage {gate stage} {
  set block [ord::get_db_block]
  set name [gate_name $gate]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${name}_clock_delay$stage"]
  set feed [odb::dbNet_create $block "${name}_clock_feed$stage"]
  $feed setSigType CLOCK
  set clock_pin [$gate findITerm CLK]
  set tree_net [$clock_pin getNet]
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $feed
  $clock_pin disconnect
  $clock_pin connect $feed
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc remove_stage {gate stage} {
  set block [ord::get_db_block]
  set name [gate_name $gate]
  set buffer [$block findInst "${name}_clock_delay$stage"]
  set feed [$block findNet "${name}_clock_feed$stage"]
  set tree_net [[$buffer findITerm A] getNet]
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $feed
  $clock_pin connect $tree_net
}

# The free tree carries no new load, so its mean is the target throughout.
set target [mean_arrival $free_pins]
set stages {}
foreach gate $gates {
  dict set stages $gate 0
}
for {set pass 0} {$pass < 4} {incr pass} {
  set added 0
  set removed 0
  foreach gate $gates {
    set mean [mean_arrival [dict get $gate_pins $gate]]
    if {$mean eq ""} {
      continue
    }
    set count [dict get $stages $gate]
    set change [expr {round(($target - $mean) / $stage_delay)}]
    set change [expr {max(-$count, min($most_stages - $count, $change))}]
    if {$pass > 0} {
      set change [expr {max(-1, min(1, $change))}]
    }
    for {set step 0} {$step < $change} {incr step} {
      add_stage $gate $count
      incr count
      incr added
    }
    for {set step 0} {$step > $change} {incr step -1} {
      incr count -1
      remove_stage $gate $count
      incr removed
    }
    dict set stages $gate $count
  }
  estimate_parasitics -placement
  utl::info FLW 642 [format "Pass %d: %d delay stages added and %d removed against free registers at %.1f ps (slow)." \
    $pass $added $removed $target]
  if {!$added && !$removed} {
    break
  }
}

set early 0
set late 0
set target [mean_arrival $free_pins]
foreach gate $gates {
  set mean [mean_arrival [dict get $gate_pins $gate]]
  if {$mean eq ""} {
    continue
  }
  set offset [expr {$mean - $target}]
  set early [expr {min($early, $offset)}]
  set late [expr {max($late, $offset)}]
}
utl::info FLW 643 [format "Gated registers %+.1f to %+.1f ps from the free mean of %.1f ps (slow, mean of each gate)." \
  $early $late $target]
