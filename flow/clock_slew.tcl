# Clock slew repair on the built tree

# Register clock pins must see at most 60 ps at the typical corner. The flow times the slow corner
# only, where the clock cells' slews are about 1.45 times the typical ones, so the limit here is
# a slow-corner estimate on placement parasitics. Run 30 showed where the estimate falls short:
# nets spread over 70 to 136 um (a leaf of 24 registers, a gate trunk, a feed of 8 gates) routed
# 1.3 to 2 times slower than estimated, while short nets matched within 10%. Such nets are
# therefore split by place rather than given a stronger driver.
#
# Each pass repairs only nets whose driver sees a good input slew, so a slow net upstream is
# repaired first and its loads are judged again in the next pass. A net over the limit:
#   - below a clock gate, gets a leaf buffer beside its loads (the gate is an ICGx1);
#   - on a buffer with fewer than four loads, or loads within clock_slew_span um, or fed
#     straight from the clock mux, is upsized;
#   - otherwise is split in two halves across its longer side, the new half on a buffer of the
#     driver's size fed from the driver's input net.

set ::clock_slew_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ::clock_slew_span 30.0
set ::clock_slew_count 0

proc clock_slew_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_slew_of {iterm} {
  set pin [clock_slew_pin $iterm]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc clock_slew_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc clock_slew_span_um {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [clock_slew_centre [list $iterm]] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# A buffer fed straight from the clock mux is never split: the mux is a logic cell that no pass
# repairs, and trial 33 saw its slew go from 31 to 128 ps at the slow corner, and the whole
# tree 56 ps later, once the root buffer had a sibling at the far end of a long wire.
proc clock_slew_is_root {input} {
  set net [$input getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]}]
    }
  }
  return 1
}

# Run 30's routed clock nets read up to 1.21 times their typical-corner estimate when their loads
# spanned under 20 um, 1.34 at 20 to 40 um, 1.59 at 40 to 60 um and 1.67 beyond. The limit falls
# with the span from the full figure at 20 um to 0.72 of it at 60 um and beyond.
proc clock_slew_limit {limit span} {
  if {$span <= 20.0} {
    return $limit
  }
  return [expr {$limit * max(1.0 - 0.007 * ($span - 20.0), 0.72)}]
}

# a new buffer of master on a new net, driven from input, placed at location
proc clock_slew_buffer {master input loads location} {
  set block [ord::get_db_block]
  set name "clock_slew_$::clock_slew_count"
  incr ::clock_slew_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# With placement "centroid" each half of a split net gets its driver at its centroid, which
# suits the leaves below a gate. With "beside" the new buffer stands beside the old one, so the
# net above gains a pin and no wire: in trial 34, halves placed apart on the upper tree lengthened
# the nets above them pass after pass up to the root.
proc repair_clock_slew {limit placement} {
  set block [ord::get_db_block]
  set leaves 0
  set upsized 0
  set splits 0
  for {set pass 0} {$pass < 12} {incr pass} {
    estimate_parasitics -placement
    set repairs {}
    set left {}
    set over 0
    set worst 0.0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          lappend loads $iterm
        }
      }
      if {$driver eq "" || ![llength $loads]} {
        continue
      }
      set master [[$driver getInst] getMaster]
      set kind [expr {[string match BUF* [$master getName]] ? "buffer" : \
        ([string match ICG* [$master getName]] ? "gate" : "")}]
      if {$kind eq ""} {
        continue
      }
      set slew 0.0
      foreach iterm $loads {
        set slew [expr {max($slew, [clock_slew_of $iterm])}]
      }
      set worst [expr {max($worst, $slew)}]
      set span [expr {[llength $loads] > 1 ? [clock_slew_span_um $loads] : 0.0}]
      if {$slew <= [clock_slew_limit $limit $span]} {
        continue
      }
      incr over
      set input [[$driver getInst] findITerm [expr {$kind eq "gate" ? "CLK" : "A"}]]
      set input_slew [clock_slew_of $input]
      if {$input_slew > $limit} {
        lappend left [format "%s (%s, input %.1f ps)" [$net getName] [$master getName] $input_slew]
        continue
      }

      set action ""
      if {$kind eq "gate"} {
        set action leaf
      } else {
        set size [lsearch -exact $::clock_slew_sizes [$master getName]]
        set larger [expr {$size >= 0 && $size + 1 < [llength $::clock_slew_sizes]}]
        set root [clock_slew_is_root $input]
        if {$larger && ($root || [llength $loads] < 4 || [clock_slew_span_um $loads] <= $::clock_slew_span)} {
          set action upsize
        } elseif {!$root && [llength $loads] > 1} {
          set action split
        } elseif {$larger} {
          set action upsize
        }
      }
      if {$action eq ""} {
        lappend left [format "%s (%s, %.1f ps, no repair left)" [$net getName] [$master getName] $slew]
        continue
      }
      lappend repairs [list $action $driver $input $loads]
    }
    utl::info FLW 751 [format "Clock slew pass %d: %d nets over %.0f ps (slow, placement), worst %.1f ps, %d repaired." \
      $pass $over $limit $worst [llength $repairs]]
    if {![llength $repairs]} {
      foreach entry $left {
        utl::warn FLW 753 "Clock slew left over the limit: $entry."
      }
      break
    }

    foreach repair $repairs {
      lassign $repair action driver input loads
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      switch $action {
        leaf {
          clock_slew_buffer BUFx6f_ASAP7_75t_L [$driver getNet] $loads [clock_slew_centre $loads]
          incr leaves
        }
        upsize {
          set size [lsearch -exact $::clock_slew_sizes $master]
          $inst swapMaster [[ord::get_db] findMaster [lindex $::clock_slew_sizes $size+1]]
          incr upsized
        }
        split {
          set points [lmap iterm $loads {list {*}[clock_slew_centre [list $iterm]] $iterm}]
          lassign [split_points $points [expr {([llength $loads] + 1) / 2}]] kept moved
          if {$placement eq "centroid"} {
            clock_slew_buffer $master [$input getNet] $moved [clock_slew_centre $moved]
            $inst setLocation {*}[clock_slew_centre $kept]
          } else {
            clock_slew_buffer $master [$input getNet] $moved [clock_slew_centre [list $driver]]
          }
          incr splits
        }
      }
    }
  }
  utl::info FLW 752 "Clock slew repair: $leaves leaf buffers below gates, $upsized buffers upsized, $splits nets split."
}
