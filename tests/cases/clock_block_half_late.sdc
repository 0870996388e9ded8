# ==============================================================================
# clock_block_half_late.sdc  half_clk mean arrival 25 ps over its target
# ==============================================================================

source [file join [file dirname [info script]] clock_block.sdc]

set_assigned_delay -net -from [get_ports half_clk] -to [get_pins result_in_reg/CLK]  365
set_assigned_delay -net -from [get_ports half_clk] -to [get_pins half_reg/CLK]       375
set_assigned_delay -net -from [get_ports half_clk] -to [get_pins result_out_reg/CLK] 385
