# ==============================================================================
# clock_block_skew.sdc  100 ps skew around an unchanged core_clk mean
# ==============================================================================

source [file join [file dirname [info script]] clock_block.sdc]

set_assigned_delay -net -from [get_ports core_clk] -to [get_pins core_reg_a/CLK] 300
set_assigned_delay -net -from [get_ports core_clk] -to [get_pins core_reg_b/CLK] 400
