# After the clock tree, ahead of timing repair

# Port budgets count from the mean clock arrival of the built tree, so the functional SDC is read
# again now (the flow no longer knows SDC_FILE by this stage).
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
