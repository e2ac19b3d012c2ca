# Clock gates in the test modes, for the flow's own timing sessions

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with test_mode set every
# register behind a clock gate would go untimed in the flow. The flow holds SE at 0 instead, which
# times the gated branches as live clocks, as they are in test mode. The committed SDCs keep
# test_mode alone, and sign-off times the gates correctly from them.
suppress_message STA 1521
set clock_gates [get_cells -quiet -filter "ref_name=~ICG*" *]
if {[llength $clock_gates]} {
  set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "name==SE"]
}
utl::info FLW 501 "Test-mode timing: SE held at 0 on [llength $clock_gates] clock gates."
