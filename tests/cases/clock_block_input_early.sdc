# ==============================================================================
# clock_block_input_early.sdc  Input port flop 32.5 ps before the mean
# ==============================================================================

source [file join [file dirname [info script]] clock_block.sdc]

set_assigned_delay -net -from [get_ports core_clk] -to [get_pins in_reg/CLK] 310
