# Clock cells out of the bank channels' row ends, once the tree is built

# In a channel between banks the core grid's M5 straps stop a few microns short of the macro at
# the row's end, so the last cells of the row are fed from one side only. A tree buffer there
# switching at every edge read the block's worst clock-cell drop (release 1.1 trial B on the IR
# trial basis: 1.76% VDD at a level-3 BUFx12 east of the last strap pair beside bank 5). Every
# clock cell whose centre lies beyond the outermost M5 strap pair of its row, with a macro ahead
# of it within 10 um in that row, moves to the middle between the last two pairs. The move is 2 to
# 4 um, so the arrivals change by under a picosecond; detailed_placement legalizes after.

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

# a macro (its halo not counted) in the row within reach east (+1) or west (-1) of x
proc row_ends_macro_ahead {block x ylo yhi side reach} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $ylo || [$box yMin] >= $yhi} {
      continue
    }
    if {$side > 0 && [$box xMin] >= $x && [$box xMin] - $x <= $reach} {
      return 1
    }
    if {$side < 0 && [$box xMax] <= $x && $x - [$box xMax] <= $reach} {
      return 1
    }
  }
  return 0
}

set row_ends_straps [row_ends_straps $row_ends_block]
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
  set target ""
  if {$centre > [lindex $pairs end 1] && \
    [row_ends_macro_ahead $row_ends_block $centre $ylo $yhi 1 [expr {10 * $row_ends_dbu}]]} {
    set target [expr {([lindex $pairs end 0] + [lindex $pairs end-1 1]) / 2}]
  } elseif {$centre < [lindex $pairs 0 0] && \
    [row_ends_macro_ahead $row_ends_block $centre $ylo $yhi -1 [expr {10 * $row_ends_dbu}]]} {
    set target [expr {([lindex $pairs 0 1] + [lindex $pairs 1 0]) / 2}]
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
