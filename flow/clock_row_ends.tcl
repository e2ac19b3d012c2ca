# Clock cells out of the bank channels' row ends, once the tree is built

# In a channel between banks the core grid's M5 straps stop a few microns short of the macro at
# the row's end, so the last cells of the row are fed from one side only. A tree buffer there
# switching at every edge read the block's worst clock-cell drop (release 1.1 trial B on the IR
# trial basis: 1.76% VDD at a level-3 BUFx12 east of the last strap pair beside bank 5). Every
# clock cell whose centre lies beyond the last M5 strap pair before a macro within 10 um in its
# row, at either end of the row's segment, moves to the middle between the last two pairs. The
# move is 2 to 4 um, so the arrivals change by under a picosecond; detailed_placement legalizes
# after.

set row_ends_block [ord::get_db_block]
set row_ends_dbu [$row_ends_block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/clock_cells.tcl

# upright M5 straps of both rails: {xmin xmax ymin ymax}
proc row_ends_straps {block} {
  set straps {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 721 "clock_row_ends: no supply net $name."
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] >= [$box getDY]} {
          continue
        }
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    utl::error FLW 722 "clock_row_ends: no M5 straps found."
  }
  return $straps
}

# strap pairs (a VDD and a VSS strap side by side) that cover a y span, as {xmin xmax}, west first
proc row_ends_pairs {straps ylo yhi dbu} {
  set boxes {}
  foreach strap $straps {
    lassign $strap x0 x1 y0 y1
    if {$y0 <= $ylo && $y1 >= $yhi} {
      lappend boxes [list $x0 $x1]
    }
  }
  set pairs {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x0 x1
    if {[llength $pairs] && $x0 - [lindex $pairs end 1] < 0.5 * $dbu} {
      lset pairs end 1 [expr {max($x1, [lindex $pairs end 1])}]
    } else {
      lappend pairs [list $x0 $x1]
    }
  }
  return $pairs
}

# edge of the nearest macro in the row within reach east (+1) or west (-1) of x, or none
proc row_ends_macro_edge {macros x ylo yhi side reach} {
  set edge ""
  foreach macro $macros {
    lassign $macro x0 x1 y0 y1
    if {$y1 <= $ylo || $y0 >= $yhi} {
      continue
    }
    if {$side > 0} {
      set distance [expr {$x0 - $x}]
      set candidate $x0
    } else {
      set distance [expr {$x - $x1}]
      set candidate $x1
    }
    if {$distance >= 0 && $distance <= $reach && ($edge eq "" || abs($candidate - $x) < abs($edge - $x))} {
      set edge $candidate
    }
  }
  return $edge
}

set row_ends_straps [row_ends_straps $row_ends_block]
set row_ends_macros {}
foreach inst [$row_ends_block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend row_ends_macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set row_ends_row [lindex [$row_ends_block getRows] 0]
set row_ends_step [[$row_ends_row getSite] getWidth]
set row_ends_origin [lindex [$row_ends_row getOrigin] 0]
set row_ends_moved 0
if {[catch {clock_network_cells $row_ends_block {core_clk apb_clk scan_clk}} row_ends_found]} {
  utl::error FLW 720 "clock_row_ends: $row_ends_found."
}
set row_ends_cells [lindex $row_ends_found 0]
foreach inst $row_ends_cells {
  set box [$inst getBBox]
  set ylo [$box yMin]
  set yhi [$box yMax]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set pairs [row_ends_pairs $row_ends_straps $ylo $yhi $row_ends_dbu]
  if {[llength $pairs] < 2} {
    continue
  }
  # The row's segment ends at the macro, so only the pairs on the cell's side of it count.
  set target ""
  set reach [expr {10 * $row_ends_dbu}]
  set edge [row_ends_macro_edge $row_ends_macros $centre $ylo $yhi 1 $reach]
  if {$edge ne ""} {
    set segment {}
    foreach pair $pairs {
      if {[lindex $pair 1] <= $edge} {
        lappend segment $pair
      }
    }
    if {[llength $segment] >= 2 && $centre > [lindex $segment end 1]} {
      set target [expr {([lindex $segment end 0] + [lindex $segment end-1 1]) / 2}]
    }
  }
  set edge [row_ends_macro_edge $row_ends_macros $centre $ylo $yhi -1 $reach]
  if {$target eq "" && $edge ne ""} {
    set segment {}
    foreach pair $pairs {
      if {[lindex $pair 0] >= $edge} {
        lappend segment $pair
      }
    }
    if {[llength $segment] >= 2 && $centre < [lindex $segment 0 0]} {
      set target [expr {([lindex $segment 0 1] + [lindex $segment 1 0]) / 2}]
    }
  }
  if {$target eq ""} {
    continue
  }
  set x [expr {$target - [$box getDX] / 2}]
  set x [expr {$row_ends_origin + int(round(double($x - $row_ends_origin) / $row_ends_step)) * $row_ends_step}]
  $inst setLocation $x $ylo
  incr row_ends_moved
}
utl::info FLW 723 "clock_row_ends: $row_ends_moved of [llength $row_ends_cells] clock cells moved off the bank channels' row ends."
