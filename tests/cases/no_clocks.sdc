# ==============================================================================
# no_clocks.sdc  Constraints without clocks, a bad input for clock_report
# ==============================================================================

set_load 5 [all_outputs]
