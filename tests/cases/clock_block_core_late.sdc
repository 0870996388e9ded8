# ==============================================================================
# clock_block_core_late.sdc  core_clk mean arrival 30 ps over its target
# ==============================================================================

source [file join [file dirname [info script]] clock_block.sdc]

set_assigned_delay -net -from [get_ports core_clk] -to [get_pins in_reg/CLK]     370
set_assigned_delay -net -from [get_ports core_clk] -to [get_pins core_reg_a/CLK] 375
set_assigned_delay -net -from [get_ports core_clk] -to [get_pins core_reg_b/CLK] 385
set_assigned_delay -net -from [get_ports core_clk] -to [get_pins out_reg/CLK]    390
