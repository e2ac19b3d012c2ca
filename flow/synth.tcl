# Synthesis: the stock script, then one flat netlist

# The clock muxes and synchronizers are mapped as modules of their own (SYNTH_KEEP_MODULES), so
# ABC can't share or copy a clock mux's gates with data logic, which would give a domain several
# clock roots, and can't merge a synchronizer's flops with others. They are flattened only now,
# before the netlist is written.
source $::env(SCRIPTS_DIR)/synth.tcl

foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -unset keep_hierarchy $module
}
flatten
opt_clean -purge
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
