# Early bank clocks, after the tree is built

# Each bank's wclk and rclk get a BUFx12 of their own, driven from the register tree at the
# first net above the bank's input registers that leaves the lead below. The lead is read at the
# fast corner, where it is smallest, from the early arrivals of the loaded corners. Nets behind a
# clock gate are never used, since the banks must see every edge. The buffer and the wire back
# up the tree take part of the difference in arrival, so each bank starts at the lowest net that
# could give the lead and moves up one net at a time until the measured lead reaches it. Starting
# low keeps the lead at the slow corner small, where the read data must still hold at the bank
# read register (218 ps less 10%, against a lead of about twice the fast one).
set lead_target 70
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc driver_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# Registers behind the macro's inputs, through the inverter after SDFH's QN and any buffers
proc input_registers {inst} {
  set registers {}
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin isClocked] || [$pin getNet] eq "NULL"} {
      continue
    }
    set driver [driver_pin [$pin getNet]]
    while {$driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      set driver [driver_pin [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "" && [[$driver getInst] findITerm CLK] ne "NULL"} {
      lappend registers [$driver getInst]
    }
  }
  return [lsort -unique $registers]
}

# Ungated nets from the register's clock pin up to the root, nearest first
proc tree_nets {register} {
  set nets {}
  set gated 0
  set net [[$register findITerm CLK] getNet]
  while {1} {
    if {!$gated} {
      lappend nets $net
    }
    set driver [driver_pin $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match ICG* [$master getName]]} {
      set nets {}
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $nets
}

proc arrival {pin side} {
  return [get_property [get_pins $pin] arrival_${side}_rise]
}

proc net_arrival {net side} {
  set driver [driver_pin $net]
  if {$driver eq ""} {
    return 0.0
  }
  return [arrival [$driver getName] $side]
}

# banks
set banks {}
foreach entry $::bank_clock_pins {
  lassign $entry inst name
  dict lappend banks $inst $name
}

set plan {}
dict for {inst pins} $banks {
  set registers [input_registers $inst]
  if {![llength $registers]} {
    utl::error FLW 611 "No input registers found for [$inst getName]."
  }
  set earliest ""
  foreach register $registers {
    set time [arrival [$register getName]/CLK min]
    if {$earliest eq "" || $time < [lindex $earliest 1]} {
      set earliest [list $register $time]
    }
  }
  lassign $earliest register register_arrival
  set nets [tree_nets $register]
  set choice 0
  while {$choice < [llength $nets] - 1 && \
    $register_arrival - [net_arrival [lindex $nets $choice] min] < $lead_target} {
    incr choice
  }
  dict set plan $inst [list $nets $choice $registers]
}

proc hang_bank {inst net} {
  set block [ord::get_db_block]
  set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set buffer [$block findInst "${name}_clock_buffer"]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "${name}_clock_buffer"]
    set bank_net [odb::dbNet_create $block "${name}_clock"]
    $bank_net setSigType CLOCK
    [$buffer findITerm Y] connect $bank_net
    set box [[$inst findITerm wclk] getBBox]
    $buffer setLocation [expr {[$box xMin] - 3000}] [$box yMin]
    $buffer setPlacementStatus PLACED
    foreach pin {wclk rclk} {
      [$inst findITerm $pin] connect $bank_net
    }
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

dict for {inst entry} $plan {
  lassign $entry nets choice
  hang_bank $inst [lindex $nets $choice]
}
estimate_parasitics -placement

# Move a bank one level up where the buffer and its wire left less than the target.
proc bank_lead {inst registers side} {
  set earliest ""
  foreach register $registers {
    set time [arrival [$register getName]/CLK $side]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
  }
  return [expr {$earliest - [arrival [$inst getName]/wclk $side]}]
}

# Every lead is read before any bank moves, so the timer updates once a round.
for {set round 0} {$round < 8} {incr round} {
  set short {}
  dict for {inst entry} $plan {
    lassign $entry nets choice registers
    if {[bank_lead $inst $registers min] < $lead_target && $choice < [llength $nets] - 1} {
      lappend short $inst
    }
  }
  if {![llength $short]} {
    break
  }
  foreach inst $short {
    lassign [dict get $plan $inst] nets choice registers
    incr choice
    dict set plan $inst [list $nets $choice $registers]
    hang_bank $inst [lindex $nets $choice]
  }
  estimate_parasitics -placement
}

dict for {inst entry} $plan {
  lassign $entry nets choice registers
  utl::info FLW 612 [format "%s: clock from %s, lead %.1f ps early (fast), %.1f ps late (slow)" \
    [$inst getName] [[lindex $nets $choice] getName] \
    [bank_lead $inst $registers min] [bank_lead $inst $registers max]]
}
