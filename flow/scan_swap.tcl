# Scan flop swap

# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive, with scan_en on SE.
# It runs ahead of the floorplan, so only connections move.
# SI stays open until the chains are stitched after global placement.
# The first stage of each synchronizer stays a plain flop. Its output must feed only the second
# stage, so it can't be part of a chain.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 201 "The design has no scan_en port."
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set flops {}
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFF[HL]QNx[0-9]_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {(^|[./])stage1($|[^0-9A-Za-z_])} [$inst getName]]} {
    lappend kept [$inst getName]
  } else {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavor}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 202 "No scan flop for $master_name."
  }

  # swapMaster refuses a master with more pins, so the scan flop takes over the connections.
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin_name {D CLK QN} {
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin_name] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# flops without a scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![string match SDF* [$master getName]] && [lsearch -exact $kept [$inst getName]] < 0} {
    utl::warn FLW 204 "[$inst getName] ([$master getName]) has no scan twin and stays out of the chains."
    incr plain
  }
}

utl::info FLW 205 "Scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept, $plain other flops kept."
