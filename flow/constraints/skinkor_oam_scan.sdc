# ==============================================================================
# skinkor_oam_scan.sdc  Scan port budgets for both modes
# ==============================================================================

# Expects mode and outside from skinkor_oam.sdc

# In the functional mode the scan ports count from core_clk, whose flops
# start most chains.
if {$mode eq "func"} {
  set scan_reference core_clk
  set scan_budget [expr {0.4 * 888.9}]
} else {
  set scan_reference scan_clk
  set scan_budget [expr {0.4 * 10000.0}]
}

set scan_inputs  [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]

set outside [at_mean_arrival $scan_reference]
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0            $scan_outputs
