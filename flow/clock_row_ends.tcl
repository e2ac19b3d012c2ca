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

# Cells of each row as {xmin xmax name}. A moved cell goes to a free spot only, since the
# legalizer would otherwise put it back where it came from, the nearest free sites.
proc row_ends_occupancy {block} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  return $rows
}

# a free x for a cell of the given width in the row at ylo, inside lo..hi, nearest to want
proc row_ends_free_x {occupancy name ylo width want lo hi step origin} {
  set cells {}
  if {[dict exists $occupancy $ylo]} {
    set cells [dict get $occupancy $ylo]
  }
  set want [expr {$origin + int(round(double($want - $origin) / $step)) * $step}]
  for {set offset 0} {$offset <= $hi - $lo} {incr offset $step} {
    foreach x [list [expr {$want - $offset}] [expr {$want + $offset}]] {
      if {$x < $lo || $x + $width > $hi} {
        continue
      }
      set free 1
      foreach cell $cells {
        if {[lindex $cell 2] ne $name && [lindex $cell 0] < $x + $width && [lindex $cell 1] > $x} {
          set free 0
          break
        }
      }
      if {$free} {
        return $x
      }
    }
  }
  return ""
}

proc row_ends_move {occupancy_name inst x ylo} {
  upvar $occupancy_name occupancy
  set box [$inst getBBox]
  set name [$inst getName]
  set old [$box yMin]
  set kept {}
  foreach cell [dict get $occupancy $old] {
    if {[lindex $cell 2] ne $name} {
      lappend kept $cell
    }
  }
  dict set occupancy $old $kept
  $inst setLocation $x $ylo
  set box [$inst getBBox]
  dict lappend occupancy $ylo [list [$box xMin] [$box xMax] $name]
}

set row_ends_straps [row_ends_straps $row_ends_block]
set row_ends_occupancy [row_ends_occupancy $row_ends_block]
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
set row_ends_full 0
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
      set lo [lindex $segment [expr {[llength $segment] >= 3 ? "end-2" : "end-1"}] 1]
      set hi [lindex $segment end 0]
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
      set lo [lindex $segment 0 1]
      set hi [lindex $segment [expr {[llength $segment] >= 3 ? 2 : 1}] 0]
    }
  }
  if {$target eq ""} {
    continue
  }
  set x [row_ends_free_x $row_ends_occupancy [$inst getName] $ylo [$box getDX] \
    [expr {$target - [$box getDX] / 2}] $lo $hi $row_ends_step $row_ends_origin]
  if {$x eq ""} {
    incr row_ends_full
    continue
  }
  row_ends_move row_ends_occupancy $inst $x $ylo
  incr row_ends_moved
}
utl::info FLW 723 "clock_row_ends: $row_ends_moved of [llength $row_ends_cells] clock cells moved off the bank channels' row ends, $row_ends_full left for want of a free spot."

# branch points spread over the channel rows
# A branch point of the register tree leaves two or three BUFx8 and BUFx12 within 2 um of each
# other in a channel, all drawing from the same M1 and M2 rails between two strap pairs (trial 31:
# 1.64%, 1.62% and 1.60% VDD on the IR trial basis for three such cells beside bank 5). A large
# clock buffer in a channel keeps 2.7 um (one strap pitch) across and three rows up or down from
# the others; one too close moves by an even number of rows, nearest first, so that it keeps its
# orientation and its x.
proc row_ends_in_row {rows x ylo yhi} {
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] == $ylo && [$box yMax] == $yhi && [$box xMin] <= $x && [$box xMax] >= $x} {
      return 1
    }
  }
  return 0
}

proc row_ends_crowded {kept x y dx dy} {
  foreach spot $kept {
    if {abs([lindex $spot 0] - $x) < $dx && abs([lindex $spot 1] - $y) < $dy} {
      return 1
    }
  }
  return 0
}

set row_ends_rows [$row_ends_block getRows]
set row_ends_height [[$row_ends_row getSite] getHeight]
set row_ends_reach [expr {10 * $row_ends_dbu}]
set row_ends_big {}
foreach inst $row_ends_cells {
  if {![regexp {^BUFx(8|12)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[row_ends_macro_edge $row_ends_macros $centre [$box yMin] [$box yMax] 1 $row_ends_reach] ne "" || \
    [row_ends_macro_edge $row_ends_macros $centre [$box yMin] [$box yMax] -1 $row_ends_reach] ne ""} {
    lappend row_ends_big [list [$inst getName] $inst]
  }
}
set row_ends_dx [expr {int(2.7 * $row_ends_dbu)}]
set row_ends_dy [expr {3 * $row_ends_height}]
set row_ends_kept {}
set row_ends_spread 0
set row_ends_unplaced 0
foreach entry [lsort -index 0 $row_ends_big] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![row_ends_crowded $row_ends_kept $x $y $row_ends_dx $row_ends_dy]} {
    lappend row_ends_kept [list $x $y]
    continue
  }
  set placed 0
  foreach rows {2 -2 4 -4 6 -6 8 -8 10 -10 12 -12 14 -14 16 -16} {
    set shift [expr {$rows * $row_ends_height}]
    set ylo [expr {[$box yMin] + $shift}]
    set yhi [expr {[$box yMax] + $shift}]
    if {[row_ends_crowded $row_ends_kept $x [expr {$y + $shift}] $row_ends_dx $row_ends_dy] || \
      ![row_ends_in_row $row_ends_rows [$box xMin] $ylo $yhi] || \
      ![row_ends_in_row $row_ends_rows [$box xMax] $ylo $yhi]} {
      continue
    }
    set spot [row_ends_free_x $row_ends_occupancy [$inst getName] $ylo [$box getDX] [$box xMin] \
      [expr {[$box xMin] - $row_ends_dx / 2}] [expr {[$box xMax] + $row_ends_dx / 2}] $row_ends_step $row_ends_origin]
    if {$spot eq "" || ![row_ends_in_row $row_ends_rows [expr {$spot + [$box getDX]}] $ylo $yhi]} {
      continue
    }
    row_ends_move row_ends_occupancy $inst $spot $ylo
    set x [expr {$spot + [$box getDX] / 2}]
    lappend row_ends_kept [list $x [expr {$y + $shift}]]
    incr row_ends_spread
    set placed 1
    break
  }
  if {!$placed} {
    lappend row_ends_kept [list $x $y]
    incr row_ends_unplaced
  }
}
utl::info FLW 724 "clock_row_ends: $row_ends_spread of [llength $row_ends_big] large clock buffers in the channels spread over other rows, $row_ends_unplaced left for want of a free spot."
