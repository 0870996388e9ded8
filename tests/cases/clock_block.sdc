# ==============================================================================
# clock_block.sdc  Register clock arrivals within every clock target
# ==============================================================================

create_clock -name core_clk -period 888.9  [get_ports core_clk]
create_clock -name half_clk -period 1777.8 [get_ports half_clk]
set_propagated_clock [all_clocks]

# Assigned wire delays from each clock port stand in for a built tree.
# core_clk mean 350 ps, input flop 10 ps before it, output flop 10 ps after
set_assigned_delay -net -from [get_ports core_clk] -to [get_pins in_reg/CLK]     340
set_assigned_delay -net -from [get_ports core_clk] -to [get_pins core_reg_a/CLK] 345
set_assigned_delay -net -from [get_ports core_clk] -to [get_pins core_reg_b/CLK] 355
set_assigned_delay -net -from [get_ports core_clk] -to [get_pins out_reg/CLK]    360

# half_clk mean 350 ps, the same offsets
set_assigned_delay -net -from [get_ports half_clk] -to [get_pins result_in_reg/CLK]  340
set_assigned_delay -net -from [get_ports half_clk] -to [get_pins half_reg/CLK]       350
set_assigned_delay -net -from [get_ports half_clk] -to [get_pins result_out_reg/CLK] 360
