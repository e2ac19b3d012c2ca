# Static IR drop at the clock buffers, clock inverters and clock gates

read_db $::env(DATABASE)
set block [ord::get_db_block]
set supply $::env(SUPPLY_V)
set limit $::env(LIMIT_PCT)

# clock cells
# Everything reached forward from the clock ports before a register or macro clock pin is a clock
# cell: the clock mux, clock gates and the tree's buffers and inverters.
source [file join [file dirname [file normalize [info script]]] .. flow clock_cells.tcl]
if {[catch {clock_network_cells $block [split $::env(CLOCK_PORTS)]} found]} {
  puts "check_clock_cell_drop: FAIL ($found)"
  exit 1
}
lassign $found cells endpoints
set clock_cells [dict create]
foreach inst $cells {
  # The database escapes brackets in names, the voltage file does too, so both lose their backslashes.
  dict set clock_cells [string map {"\\" ""} [$inst getName]] [[$inst getMaster] getName]
}
set masters [dict create]
dict for {name master} $clock_cells {
  dict incr masters $master
}
puts "clock cells [dict size $clock_cells] driving $endpoints register and macro clock pins"
dict for {master count} $masters {
  puts [format "  %-28s %6d" $master $count]
}
if {[dict size $clock_cells] == 0} {
  puts "check_clock_cell_drop: FAIL (no clock cells found from $::env(CLOCK_PORTS))"
  exit 1
}

# voltage files
set failures 0
set missing {}
set found [dict create]
foreach {net file} $::env(VOLTAGE_FILES) {
  if {![file readable $file]} {
    puts "check_clock_cell_drop: FAIL (no voltage file $file for $net)"
    exit 1
  }
  set stream [open $file]
  set header [split [string trim [gets $stream]] ","]
  set columns [dict create]
  foreach name {Instance Voltage} {
    set index [lsearch -exact [lmap column $header {string trim $column}] $name]
    if {$index < 0} {
      puts "check_clock_cell_drop: FAIL ($file has no column $name in its header: [join $header ,])"
      exit 1
    }
    dict set columns $name $index
  }
  set rows 0
  set worst -1.0
  set worst_name ""
  set line_number 1
  while {[gets $stream line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ","]
    set name [string map {"\\" ""} [string trim [lindex $fields [dict get $columns Instance]]]]
    set volts [string trim [lindex $fields [dict get $columns Voltage]]]
    if {[llength $fields] != [llength $header] || ![string is double -strict $volts]} {
      puts "check_clock_cell_drop: FAIL ($file line $line_number is not understood: $line)"
      exit 1
    }
    incr rows
    if {![dict exists $clock_cells $name]} {
      continue
    }
    # VDD drops below the supply, VSS rises above ground.
    if {$net eq "VSS"} {
      set drop $volts
    } else {
      set drop [expr {$supply - $volts}]
    }
    set percent [expr {100.0 * $drop / $supply}]
    dict set found $net $name 1
    if {$percent > $worst} {
      set worst $percent
      set worst_name $name
    }
    if {$percent > $limit} {
      incr failures
      if {$failures <= 20} {
        puts [format "  %s %s (%s): %.2f%% (%.1f mV)" $net $name [dict get $clock_cells $name] $percent [expr {1e3 * $drop}]]
      }
    }
  }
  close $stream
  if {$rows == 0} {
    puts "check_clock_cell_drop: FAIL ($file holds no rows)"
    exit 1
  }
  set covered [expr {[dict exists $found $net] ? [dict size [dict get $found $net]] : 0}]
  puts [format "%s: %d rows, %d of %d clock cells, worst %.2f%% at %s (limit %s%%)" $net $rows $covered \
    [dict size $clock_cells] $worst $worst_name $limit]
  if {$covered < [dict size $clock_cells]} {
    lappend missing "$net [expr {[dict size $clock_cells] - $covered}]"
  }
}

# A clock cell without a voltage is a failure, because the solver saw no current for it.
foreach entry $missing {
  lassign $entry net count
  puts "check_clock_cell_drop: $net file has no voltage for $count clock cells"
}
if {$failures > 0 || [llength $missing] > 0} {
  puts "check_clock_cell_drop: FAIL ($failures clock cell rails above $limit%, [llength $missing] files incomplete)"
  exit 1
}
puts "check_clock_cell_drop: pass"
