# Bank array: 4 rows of 3 macros between the ingress band and the crossbar

# Bank k serves lane k, and k is the first number after "bank" in the macro's hierarchy name.
# Lanes 0 to 2 form the top row, west to east, as the ingress pins run
# from lane 0 at the top. Every macro is R0, so its pins face west into an 8 um channel that
# holds the bank's write, read and flag registers. The rows abut and the array is flush with
# the north edge of the core, so the only rows beside it are the south band, which must be
# 14 um tall at least to get taps.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} {
    continue
  }
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
    utl::error FLW 301 "Can't tell the lane of bank macro [$inst getName]."
  }
  dict set banks $lane $inst
}
if {[dict size $banks] != 12} {
  utl::error FLW 302 "Found [dict size $banks] $::env(BANK_MASTER) macros, expected 12."
}

set master [[dict get $banks 0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]

set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# columns
set ingress_band [expr {round(30.0 * $dbu)}]
set channel [expr {round(8.0 * $dbu)}]
set column_pitch [expr {$channel + $macro_width}]
set first_x [expr {[$core xMin] + $ingress_band + $channel}]
set first_x [expr {[$core xMin] + (($first_x - [$core xMin]) / $site_width) * $site_width}]

# rows
set array_height [expr {4 * $macro_height}]
set top_y [$core yMax]
set bottom_y [expr {$top_y - $array_height}]
set min_strip [expr {round(14.0 * $dbu)}]
if {$bottom_y - [$core yMin] < $min_strip} {
  utl::error FLW 303 [format "The core is %.1f um tall. The bank array needs %.1f um with a south band of 14 um." \
    [expr {double([$core dy]) / $dbu}] [expr {double($array_height + $min_strip) / $dbu}]]
}
set east_edge [expr {$first_x + 2 * $column_pitch + $macro_width}]
if {$east_edge > [$core xMax] - $min_strip} {
  utl::error FLW 304 "The core is too narrow for the bank array and the crossbar."
}

dict for {lane inst} $banks {
  set column [expr {$lane % 3}]
  set row_from_top [expr {$lane / 3}]
  set x [expr {$first_x + $column * $column_pitch}]
  set y [expr {$bottom_y + (3 - $row_from_top) * $macro_height}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# channel mouths
# Each channel opens to the south band. Soft blockages keep cells out of the opening, where the
# channel's wires enter, until detailed placement. The channel itself stays open for the bank
# registers.
set mouth [expr {round(4.0 * $dbu)}]
for {set column 0} {$column < 3} {incr column} {
  set channel_x [expr {$first_x + $column * $column_pitch - $channel}]
  set blockage [odb::dbBlockage_create $block $channel_x [expr {$bottom_y - $mouth}] [expr {$channel_x + $channel}] $bottom_y]
  $blockage setSoft
}

utl::info FLW 305 [format "Bank array at (%.3f, %.3f) to (%.3f, %.3f) um." \
  [expr {double($first_x - $channel) / $dbu}] [expr {double($bottom_y) / $dbu}] \
  [expr {double($east_edge) / $dbu}] [expr {double($top_y) / $dbu}]]
