# ==============================================================================
# post_cts.tcl  Port budgets on the built tree, then repair
# ==============================================================================

set ::clock_tree_built 1
source $::env(SKINKOR_SDC)
repair_timing_helper
detailed_placement
