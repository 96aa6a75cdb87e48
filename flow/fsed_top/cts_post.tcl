# Port budgets count from the mean clock arrival once the tree exists, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(FSED_TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
