# Utilization and outline of a placed database

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set target $::env(TARGET_PCT)
set below $::env(BELOW_POINTS)
set above $::env(ABOVE_POINTS)
set aspect_target $::env(ASPECT)
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
  puts "check_utilization: FAIL (the database has no core area)"
  exit 1
}
foreach {name box} [list die $die core $core] {
  set width [um [$box dx]]
  set height [um [$box dy]]
  set aspect [expr {$height / $width}]
  puts [format "%-4s %8.3f x %8.3f um  area %9.1f um2  aspect %.4f" $name $width $height [expr {$width * $height}] $aspect]
  if {abs($aspect / $aspect_target - 1.0) > 0.01} {
    puts [format "check_utilization: %s aspect %.4f is not %s within 1%%" $name $aspect $aspect_target]
    incr failures
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# cell area by class
set area [dict create standard 0.0 tap 0.0 macro 0.0 other 0.0]
set count [dict create standard 0 tap 0 macro 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set class macro
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set class tap
  } elseif {[string match CORE* $type]} {
    set class standard
  } else {
    set class other
  }
  dict set area $class [expr {[dict get $area $class] + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr count $class
}
foreach class {standard tap macro other} {
  puts [format "%-8s cells %6d  area %9.1f um2" $class [dict get $count $class] [dict get $area $class]]
}
if {[dict get $count standard] == 0} {
  puts "check_utilization: FAIL (no standard cells in the database)"
  exit 1
}
if {[dict get $count other] > 0} {
  puts "check_utilization: [dict get $count other] instances of an unexpected class (pads or covers)"
  incr failures
}

# utilization
set used [expr {[dict get $area standard] + [dict get $area tap] + [dict get $area macro]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.2f%% (cells, taps and macros over the core), target %s%%, allowed %s to +%s points" \
  $utilization $target -$below $above]
if {$utilization < $target - $below || $utilization > $target + $above} {
  puts [format "check_utilization: utilization %.2f%% is outside %.1f%% to %.1f%%" $utilization \
    [expr {$target - $below}] [expr {$target + $above}]]
  incr failures
}

if {$failures > 0} {
  puts "check_utilization: FAIL ($failures findings)"
  exit 1
}
puts "check_utilization: pass"
