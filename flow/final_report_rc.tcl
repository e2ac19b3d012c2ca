# Ahead of the final report

# The platform gives M8 and M9 no resistance, so the flow's grid analysis stops on them
# (PSM-0021). These are the extraction rules' values, in the platform's kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The estimates before routing use a via resistance fitted to routed nets (layer_rc.tcl), and
# set_layer_rc writes it into the technology that extraction reads. Extraction from the routed
# wires counts each cut itself, so the platform's cut resistances are restored first; with the
# fitted ones, run 23's ECO session read its worst setup path 22 ps slower than sign-off did.
foreach {via resistance} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03} {
  set_layer_rc -via $via -resistance $resistance
}

set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
