# Pin timing of the block, measured the same way on its database and on its Liberty model

# ports compared, with their clocks
# scan_out is left out: from run 24 on, an AND with test_mode holds it low in functional mode, so the
# functional constraints give it no path.
set samples {
  rx_block[0] core_clk
  rx_block[791] core_clk
  rx_valid[5] core_clk
  tx_strobe core_clk
  scan_in[0] core_clk
  apb_pwdata[0] apb_clk
  tx_block[0] core_clk
  tx_block[791] core_clk
  tx_valid[11] core_clk
  tx_overhead core_clk
  status_interrupt core_clk
  apb_prdata[0] apb_clk
}

# Clocks, mode and output load come from the functional constraints, and every sampled port gets
# a delay of 0 from its clock, so each figure is relative to the clock edge at the clock port.
proc apply_sample_constraints {sdc samples} {
  foreach line [split [read_text $sdc] "\n"] {
    if {[regexp {^(create_clock|set_case_analysis|set_load) } $line]} {
      uplevel #0 $line
    }
  }
  foreach {port clock} $samples {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

# the mode's on-chip variation
proc apply_derates {sdc} {
  foreach line [split [read_text $sdc] "\n"] {
    if {[regexp {^set_timing_derate } $line]} {
      uplevel #0 $line
    }
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc worst_slack_of {side args} {
  set paths [find_timing_paths {*}$args -path_delay $side]
  if {![llength $paths]} {
    error "no $side path $args"
  }
  return [get_property [lindex $paths 0] slack]
}

# Inputs give setup and hold at the pin, outputs the latest and earliest clock to output.
proc pin_timing {samples} {
  set figures {}
  foreach {port clock} $samples {
    set period [get_property [get_clocks $clock] period]
    if {[get_property [get_ports $port] direction] eq "input"} {
      set late [worst_slack_of max -from [get_ports $port]]
      set early [worst_slack_of min -from [get_ports $port]]
      dict set figures $port [list [expr {$period - $late}] [expr {-$early}]]
    } else {
      set late [worst_slack_of max -to [get_ports $port]]
      set early [worst_slack_of min -to [get_ports $port]]
      dict set figures $port [list [expr {$period - $late}] $early]
    }
  }
  return $figures
}
