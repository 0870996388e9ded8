# ==============================================================================
# clock_leaf_slew.sdc  One clock, a setup miss at the leaf's registers
# ==============================================================================

create_clock -name core_clk -period 100 [get_ports clk]
set_propagated_clock [all_clocks]
