# Pin placement by edge, from the data flow

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    utl::error FLW 101 "No port matches $patterns."
  }
  return $names
}

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

# ingress, west edge
# Lane k is rx_valid[k] with bits 66k+65 down to 66k, lane 0 at the top.
set lane_height [expr {$die_height / 12.0}]
for {set lane 0} {$lane < 12} {incr lane} {
  set names [port_names [list "rx_valid\[$lane\]"]]
  for {set bit [expr {66 * $lane + 65}]} {$bit >= 66 * $lane} {incr bit -1} {
    lappend names "rx_block\[$bit\]"
  }
  set top [expr {$die_height - $lane * $lane_height}]
  set_io_pin_constraint -pin_names $names -region left:[span [expr {$top - $lane_height}] $top]
}

# egress, east edge
# Strobe and overhead mark sit at the middle, where the strobe fans out to every bank.
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [port_names {tx_strobe tx_overhead}] \
  -region right:[span [expr {$middle - 1.0}] [expr {$middle + 1.0}]]
set lane_height [expr {($die_height / 2.0 - 1.0) / 6.0}]
for {set lane 0} {$lane < 12} {incr lane} {
  set names [port_names [list "tx_valid\[$lane\]"]]
  for {set bit [expr {66 * $lane + 65}]} {$bit >= 66 * $lane} {incr bit -1} {
    lappend names "tx_block\[$bit\]"
  }
  if {$lane < 6} {
    set top [expr {$die_height - $lane * $lane_height}]
  } else {
    set top [expr {$middle - 1.0 - ($lane - 6) * $lane_height}]
  }
  set_io_pin_constraint -pin_names $names -region right:[span [expr {$top - $lane_height}] $top]
}

# south edge
# West to east: APB, core clock and reset at the centre, test, status.
set_io_pin_constraint -pin_names [port_names {apb_*}] \
  -region bottom:[span 2.0 [expr {0.42 * $die_width}]]
set_io_pin_constraint -group -order -pin_names [port_names {core_rst_n core_clk}] \
  -region bottom:[span [expr {0.5 * $die_width - 1.0}] [expr {0.5 * $die_width + 1.0}]]

# Each chain's scan_in and scan_out sit together, chain 0 westmost, as the stitcher orders chains.
set names [port_names {scan_clk test_mode scan_en}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -group -order -pin_names $names \
  -region bottom:[span [expr {0.55 * $die_width}] [expr {0.85 * $die_width}]]
set_io_pin_constraint -pin_names [port_names {status_*}] \
  -region bottom:[span [expr {0.87 * $die_width}] [expr {$die_width - 2.0}]]

# Pins on M4 on the west and east edges and on M5 on the south edge
place_pins -hor_layers M4 -ver_layers M5 -exclude top:*
