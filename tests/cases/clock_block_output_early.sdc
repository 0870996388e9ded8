# ==============================================================================
# clock_block_output_early.sdc  Output port flop 2 ps before the mean
# ==============================================================================

source [file join [file dirname [info script]] clock_block.sdc]

set_assigned_delay -net -from [get_ports core_clk] -to [get_pins out_reg/CLK] 344
