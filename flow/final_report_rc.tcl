# Ahead of the final report

# The platform gives M8 and M9 no resistance, so the flow's grid analysis stops on them
# (PSM-0021). These are the extraction rules' values, in the platform's kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
