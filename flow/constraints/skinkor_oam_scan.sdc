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

# In shift, scan_clk drives all four trees, and the scan inputs count from
# its mean register arrival, which core_clk's flops set. The functional
# flow times tod_clk and ring_clk apart from core_clk, so it saw no hold
# path from the scan inputs into those trees, and run p6's sign-off found
# shift hold misses there (-90.8 ps at SS, from scan_in[7] to a ring_clk
# flop's scan input). In the flow only, the scan inputs also count from the
# mean arrival of those two clocks, so that hold repair covers their scan
# inputs and scan enables; clock_trim.tcl brings the trees to core_clk's
# mean, which makes the two references meet.
# These references serve hold into their own trees only: setup from them,
# and hold into the other clocks, whose edges they bear no relation to, are
# cut.
if {!$signoff_session && $mode eq "func"} {
  foreach clock {tod_clk ring_clk} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -add_delay -max $scan_budget $scan_inputs
    set_input_delay {*}$outside -add_delay -min 0            $scan_inputs
    set others [lsearch -all -inline -not -exact {core_clk half_clk tod_clk ring_clk scan_clk} $clock]
    set_false_path -setup -from [get_clocks $clock] -through $scan_inputs
    set_false_path -hold  -from [get_clocks $clock] -through $scan_inputs -to [get_clocks $others]
  }
}
