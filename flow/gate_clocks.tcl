# Clock gates as leaves of the register tree

# The tree builder gives every clock gate a tree of its own below it and a tree of its own above
# it, and then pads the register tree to the longer of the two. Gated branches of 9 to 66
# registers within a few microns got three BUFx12 levels, and the free registers sat 12 cells
# deep. Here each gate drives its registers directly, or through one leaf buffer for each group of
# up to leaf_size registers, and is then hung on the net of the register tree whose arrival plus
# the gate's own delay lands its registers on the mean of the free registers. Arrivals are read
# at the slow corner.
set leaf_size 24
set direct_size 12
set trunk_leaves 4
set reach 100.0

proc driver_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_register_clock {pin} {
  set master [[$pin getInst] getMaster]
  return [expr {[regexp {^(SDF|DFF)} [$master getName]] && [[$pin getMTerm] getName] eq "CLK"}]
}

proc gate_name {gate} {
  return [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
}

proc pin_arrival {pin side} {
  return [get_property [get_pins $pin] arrival_${side}_rise]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin max]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# Halves a list of {x y item} across its longer side until each part holds at most size items.
proc split_points {points size} {
  if {[llength $points] <= $size} {
    return [list [lmap point $points {lindex $point 2}]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set parts [expr {int(ceil([llength $points] / double($size)))}]
  set half [expr {($parts / 2) * $size}]
  if {$half == 0} {
    set half [expr {[llength $points] / 2}]
  }
  return [concat [split_points [lrange $sorted 0 $half-1] $size] [split_points [lrange $sorted $half end] $size]]
}

proc split_group {pins size} {
  return [split_points [lmap pin $pins {list {*}[centre [$pin getInst]] $pin}] $size]
}

set block [ord::get_db_block]
set db [ord::get_db]

# register tree root
# The root is the output of the core clock mux, found above any register of the ingress band.
set probe [lindex [get_fanout -from [get_ports {rx_valid[0]}] -endpoints_only -only_cells -flat] 0]
set net [[[sta::sta_to_db_inst $probe] findITerm CLK] getNet]
while {[is_buffer [[driver_pin $net] getInst]]} {
  set net [[[[driver_pin $net] getInst] findITerm A] getNet]
}
set root $net

# gates of the core tree
set gates {}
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
        lappend next [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
  }
  set frontier [lsearch -all -inline -not -exact $next NULL]
}

# gated leaves
# Every buffer below a gate is taken out, and the registers are regrouped by place.
set leaf_buffers 0
set removed 0
set gate_pins {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  set buffers {}
  set frontier [list $output]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      if {[is_buffer [$pin getInst]]} {
        lappend buffers [$pin getInst]
        set below [[[$pin getInst] findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend frontier $below
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  foreach pin $sinks {
    $pin disconnect
  }
  foreach buffer $buffers {
    set below [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$below ne "NULL"} {
      odb::dbNet_destroy $below
    }
    incr removed
  }

  set name [gate_name $gate]
  set groups [split_group $sinks $leaf_size]
  if {[llength $sinks] <= $direct_size} {
    foreach pin $sinks {
      $pin connect $output
    }
    set loads [lmap pin $sinks {$pin getInst}]
  } else {
    set loads {}
    set index 0
    foreach group $groups {
      set master [expr {[llength $group] <= 12 ? "BUFx4_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
      set buffer [odb::dbInst_create $block [$db findMaster $master] "${name}_leaf$index"]
      set leaf [odb::dbNet_create $block "${name}_leaf${index}_clock"]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $output
      [$buffer findITerm Y] connect $leaf
      foreach pin $group {
        $pin connect $leaf
      }
      $buffer setLocation {*}[centroid [lmap pin $group {$pin getInst}]]
      $buffer setPlacementStatus PLACED
      lappend loads $buffer
      incr index
      incr leaf_buffers
    }
    # ICGx1 is too weak for more than a few leaves spread over the block, so a BUFx12 at their
    # centroid drives them.
    if {[llength $loads] > $trunk_leaves} {
      set trunk [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] "${name}_trunk"]
      set feed [odb::dbNet_create $block "${name}_trunk_clock"]
      $feed setSigType CLOCK
      foreach buffer $loads {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
      }
      [$trunk findITerm A] connect $output
      [$trunk findITerm Y] connect $feed
      $trunk setLocation {*}[centroid $loads]
      $trunk setPlacementStatus PLACED
      set loads [list $trunk]
      incr leaf_buffers
    }
  }
  $gate setLocation {*}[centroid $loads]
  dict set gate_pins $gate [lmap pin $sinks {string cat [[$pin getInst] getName] /CLK}]
}
utl::info FLW 641 "[llength $gates] clock gates: $removed buffers below them taken out, $leaf_buffers leaf buffers placed."

# Slew below the gates is repaired before their delays are read. A feed shared by several gates
# is repaired at the end of the tree stage, since a split here would leave half its gates off
# the tap that the feed is moved to.
repair_clock_slew $clock_slew_limit centroid

# register tree nets
# Only nets with registers somewhere below them are taps. The tree that the builder made for the
# gates alone is dropped once no gate hangs on it.
proc tree_nets {net} {
  set found {}
  set registers 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[is_buffer $inst]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lassign [tree_nets $below] nets count
        lappend found {*}$nets
        incr registers $count
      }
    } elseif {[is_register_clock $pin]} {
      incr registers
    }
  }
  if {$registers} {
    lappend found $net
  }
  return [list $found $registers]
}

proc free_pins {root} {
  set pins {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      if {[is_buffer [$pin getInst]]} {
        set below [[[$pin getInst] findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend frontier $below
        }
      } elseif {[is_register_clock $pin]} {
        lappend pins "[[$pin getInst] getName]/CLK"
      }
    }
  }
  return $pins
}

proc drop_idle_buffers {} {
  set count 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_buffer $inst] || ![regexp {^clkbuf} [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr count
        set again 1
      }
    }
  }
  return $count
}

estimate_parasitics -placement
set taps [lindex [tree_nets $root] 0]
set free [free_pins $root]
set target [mean_arrival $free]

# The tap of a gate is chosen so that the arrival at the tap's driver plus the gate's own delay
# meets the free mean. Taps beyond reach (um) are skipped.
proc tap_arrival {net} {
  set driver [driver_pin $net]
  if {$driver eq ""} {
    return 0.0
  }
  return [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" max]
}

proc distance {net inst} {
  set driver [driver_pin $net]
  if {$driver eq ""} {
    return 0.0
  }
  lassign [centre [$driver getInst]] x1 y1
  lassign [centre $inst] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}]
}

# gate feeds
# The 240 table gates sit close together in the south band, and hung one by one they crowd the
# few tree nets early enough for them. Gates that drive their registers directly share a BUFx4
# feed with up to feed_size neighbours instead, so a tap carries one pin for them.
set feed_size 8
set units {}
set direct {}
foreach gate $gates {
  if {[llength [dict get $gate_pins $gate]] <= $direct_size} {
    lappend direct [list {*}[centre $gate] $gate]
  } else {
    lappend units [list [$gate findITerm CLK] [dict get $gate_pins $gate] $gate]
  }
}
set feeds 0
foreach group [split_points $direct $feed_size] {
  set feed [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "clock_gate_feed$feeds"]
  set feed_net [odb::dbNet_create $block "clock_gate_feed${feeds}_clock"]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect [[[lindex $group 0] findITerm CLK] getNet]
  [$feed findITerm Y] connect $feed_net
  set pins {}
  foreach gate $group {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $feed_net
    lappend pins {*}[dict get $gate_pins $gate]
  }
  $feed setLocation {*}[centroid $group]
  $feed setPlacementStatus PLACED
  lappend units [list [$feed findITerm A] $pins $feed]
  incr feeds
}
estimate_parasitics -placement
utl::info FLW 645 "$feeds feeds for [llength $direct] gates that drive their registers directly."

# A unit's own delay (feed, gate, leaf buffer and wire) is read once here, so the taps are chosen
# against a fixed figure and the passes do not chase their own loading.
proc own_delay {pin pins} {
  return [expr {[mean_arrival $pins] - [pin_arrival "[[$pin getInst] getName]/[[$pin getMTerm] getName]" max]}]
}

set records {}
foreach unit $units {
  lassign $unit pin pins anchor
  lappend records [dict create pin $pin pins $pins anchor $anchor own [own_delay $pin $pins] \
    fed [string match clock_gate_feed* [$anchor getName]]]
}

# A gate that no tap suits by itself can take a BUFx4 feed of its own (about feed_delay ps at the
# slow corner), which reaches the half level between two taps. Distance costs 0.5 ps/um, since a
# far tap is also a long clock wire on a net that other gates load, and each gate already on a
# tap adds 0.5 ps, so that the gates of one table do not all load one net. After the first pass
# a gate moves only while it is more than settle ps off.
set feed_delay 25.0
set settle 8.0
for {set pass 0} {$pass < 5} {incr pass} {
  set arrivals {}
  foreach net $taps {
    dict set arrivals $net [tap_arrival $net]
  }
  set moved 0
  set hung {}
  set index 0
  foreach record $records {
    set pin [dict get $record pin]
    set anchor [dict get $record anchor]
    set own [dict get $record own]
    set mean [mean_arrival [dict get $record pins]]
    if {$pass > 0 && abs($mean - $target) <= $settle} {
      dict incr hung [$pin getNet]
      incr index
      continue
    }
    set best ""
    foreach net $taps {
      set span [distance $net $anchor]
      if {$span > $reach} {
        continue
      }
      set base [expr {[dict get $arrivals $net] + $own - $target}]
      set extra [expr {0.5 * $span + ([dict exists $hung $net] ? 0.5 * [dict get $hung $net] : 0.0)}]
      set cost [expr {abs($base) + $extra}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $net $cost 0]
      }
      if {![dict get $record fed]} {
        set cost [expr {abs($base + $feed_delay) + $extra + 1.0}]
        if {$cost < [lindex $best 1]} {
          set best [list $net $cost 1]
        }
      }
    }
    lassign $best net cost feed
    if {$feed} {
      set name [gate_name $anchor]
      set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "${name}_feed"]
      set feed_net [odb::dbNet_create $block "${name}_feed_clock"]
      $feed_net setSigType CLOCK
      $pin disconnect
      [$buffer findITerm Y] connect $feed_net
      $pin connect $feed_net
      $buffer setLocation {*}[centre $anchor]
      $buffer setPlacementStatus PLACED
      set pin [$buffer findITerm A]
      dict set record pin $pin
      dict set record fed 1
      dict set record own [expr {$own + $feed_delay}]
      dict set record measure 1
    }
    dict incr hung $net
    if {[$pin getNet] ne $net} {
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $net
      incr moved
    }
    lset records $index $record
    incr index
  }
  set dropped [drop_idle_buffers]
  estimate_parasitics -placement

  # New feeds are measured once they hang.
  set index 0
  foreach record $records {
    if {[dict exists $record measure]} {
      dict set record own [own_delay [dict get $record pin] [dict get $record pins]]
      dict unset record measure
      lset records $index $record
    }
    incr index
  }
  set taps [lindex [tree_nets $root] 0]
  set free [free_pins $root]
  set target [mean_arrival $free]
  utl::info FLW 642 [format "Pass %d: %d gates or feeds moved, %d idle buffers dropped, free mean %.1f ps (slow)." \
    $pass $moved $dropped $target]
  if {!$moved} {
    break
  }
}

set early 0
set late 0
foreach gate $gates {
  set offset [expr {[mean_arrival [dict get $gate_pins $gate]] - $target}]
  set early [expr {min($early, $offset)}]
  set late [expr {max($late, $offset)}]
}
utl::info FLW 643 [format "Gated registers %+.1f to %+.1f ps from the free mean of %.1f ps (slow, mean of each gate)." \
  $early $late $target]

# latest gates
set offsets {}
foreach gate $gates {
  set pins [dict get $gate_pins $gate]
  set tap [[$gate findITerm CLK] getNet]
  lappend offsets [list [expr {[mean_arrival $pins] - $target}] $gate [llength $pins] \
    [expr {[mean_arrival $pins] - [pin_arrival "[$gate getName]/CLK" max]}] [$tap getName] [tap_arrival $tap] [distance $tap $gate]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $offsets] 0 9] {
  lassign $entry offset gate count own tap arrival span
  utl::info FLW 644 [format "%s: %d registers %+.1f ps, own delay %.1f ps, on %s at %.1f ps, %.1f um away" \
    [$gate getName] $count $offset $own $tap $arrival $span]
}
