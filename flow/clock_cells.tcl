# The clock cells of a block: everything reached forward from the clock ports before a register or
# macro clock pin (the clock muxes, clock gates and the tree's buffers and inverters). Returns the
# cells (dbInst) and the number of register and macro clock pins reached; a port that is missing
# or unconnected is an error.
proc clock_network_cells {block ports} {
  set cells {}
  set endpoints 0
  set frontier {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no clock port $port in the database"
    }
    lappend frontier [$bterm getNet]
  }
  set seen [dict create]
  set found [dict create]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] getType] eq "BLOCK" || ([regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master] && $pin eq "CLK")} {
        incr endpoints
        continue
      }
      if {![dict exists $found [$inst getName]]} {
        dict set found [$inst getName] 1
        lappend cells $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return [list $cells $endpoints]
}
