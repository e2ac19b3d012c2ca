# Ahead of global routing

# The stage loads the SDC written at placement, whose port budgets still count from the clock
# source. Reading the functional SDC again puts them back on the mean arrival of the tree.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
