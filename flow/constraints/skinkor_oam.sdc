# ==============================================================================
# skinkor_oam.sdc  Functional and shift constraints, in ps and fF
# ==============================================================================

# Mode from the sign-off session or the caller, functional by default
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} else {
  set mode func
}
set signoff_session [info exists ::env(SIGNOFF_MODE)]

set core_period 888.9
set half_period 1777.8
set tod_period  3200.0
set ring_period 4000.0
set scan_period 10000.0
set crossing_bound 888.9

set stream_inputs  [get_ports {rx_in_block[*] rx_in_path[*] rx_in_valid[*] tx_in_block[*] tx_in_path[*] tx_in_valid[*]}]
set stream_outputs [get_ports {rx_out_block[*] rx_out_path[*] rx_out_valid[*] tx_out_block[*] tx_out_path[*] tx_out_valid[*]}]
set result_inputs  [get_ports {result_ready}]
set result_outputs [get_ports {result_data[*] result_valid}]
set tod_inputs     [get_ports {tod_time[*] tod_valid}]
set ring_inputs    [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs   [get_ports {ring_out_data[*] ring_out_valid}]
set reset_ports    [get_ports {rst_core_n rst_half_n rst_tod_n rst_ring_n}]
set clock_ports    [get_ports {core_clk half_clk tod_clk ring_clk}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name half_clk -period $half_period [get_ports half_clk]
  create_clock -name tod_clk  -period $tod_period  [get_ports tod_clk]
  create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

  # scan_clk is declared in func as well so that its port is no unclocked
  # input; test_mode at 0 stops it at the clock muxes.
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

  set_clock_uncertainty -setup 25  [get_clocks core_clk]
  set_clock_uncertainty -setup 50  [get_clocks half_clk]
  set_clock_uncertainty -setup 100 [get_clocks {tod_clk ring_clk}]
  set_clock_uncertainty -setup 200 [get_clocks scan_clk]
  set_clock_uncertainty -hold  8   [get_clocks {core_clk half_clk tod_clk ring_clk scan_clk}]
} else {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

  set_clock_uncertainty -setup 200 [get_clocks scan_clk]
  set_clock_uncertainty -hold  8   [get_clocks scan_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode selection
# ------------------------------------------------------------------------------

# The clock muxes take their functional clocks with test_mode at 0 and
# scan_clk with test_mode at 1.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports test_mode]
}

# Sign-off holds scan_en low in the functional mode. The flow leaves it free
# so that shift paths also get hold repair, but drops its setup there. The
# functional mode is defined with scan_en at 0, so no transition of it is
# captured by a functional clock, and the shift mode times its tree against
# scan_clk.
if {$signoff_session && $mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl

if {$mode eq "func"} {

  # ----------------------------------------------------------------------------
  # Rx and Tx streams (core_clk)
  # ----------------------------------------------------------------------------

  set outside [at_mean_arrival core_clk]
  set_input_delay  {*}$outside -max 355 $stream_inputs
  set_input_delay  {*}$outside -min 60  $stream_inputs
  set_output_delay {*}$outside -max 400 $stream_outputs
  set_output_delay {*}$outside -min -20 $stream_outputs

  # ----------------------------------------------------------------------------
  # Result stream (half_clk)
  # ----------------------------------------------------------------------------

  set outside [at_mean_arrival half_clk]
  set_input_delay  {*}$outside -max 800 $result_inputs
  set_input_delay  {*}$outside -min 40  $result_inputs
  set_output_delay {*}$outside -max 800 $result_outputs
  set_output_delay {*}$outside -min 40  $result_outputs

  # ----------------------------------------------------------------------------
  # Time of day (tod_clk)
  # ----------------------------------------------------------------------------

  set outside [at_mean_arrival tod_clk]
  set_input_delay {*}$outside -max 1600 $tod_inputs
  set_input_delay {*}$outside -min 0    $tod_inputs

  # Core time samples the time of day through synchronized handshakes, so the
  # data only needs to settle within one core cycle of its qualifier.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tod_clk] -to [get_clocks core_clk]
  # Hold is meaningless between asynchronous clocks; the bound above stays.
  set_false_path -hold -from [get_clocks tod_clk] -to [get_clocks core_clk]

  # Acknowledge and reset from the core reach only tod_clk synchronizers.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tod_clk]
  # Hold is meaningless between asynchronous clocks; the bound above stays.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tod_clk]

  # ----------------------------------------------------------------------------
  # Register ring (ring_clk)
  # ----------------------------------------------------------------------------

  set outside [at_mean_arrival ring_clk]
  set_input_delay  {*}$outside -max 2000 $ring_inputs
  set_input_delay  {*}$outside -min 0    $ring_inputs
  set_output_delay {*}$outside -max 2000 $ring_outputs
  set_output_delay {*}$outside -min 0    $ring_outputs

  # Ring requests cross by a toggle handshake on held data, so the data only
  # needs to arrive before the synchronized toggle.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  # Hold is meaningless between asynchronous clocks; the bound above stays.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

  # Responses return by the same toggle handshake on held data.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  # Hold is meaningless between asynchronous clocks; the bound above stays.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

} else {

  # ----------------------------------------------------------------------------
  # Streams and result stream in shift (scan_clk)
  # ----------------------------------------------------------------------------

  # The neighbours keep their functional minimum delays in shift.
  set outside [at_mean_arrival scan_clk]
  set_input_delay  {*}$outside -max 4000 $stream_inputs
  set_input_delay  {*}$outside -min 60   $stream_inputs
  set_output_delay {*}$outside -max 4000 $stream_outputs
  set_output_delay {*}$outside -min -20  $stream_outputs
  set_input_delay  {*}$outside -max 4000 $result_inputs
  set_input_delay  {*}$outside -min 40   $result_inputs
  set_output_delay {*}$outside -max 4000 $result_outputs
  set_output_delay {*}$outside -min 40   $result_outputs

  # ----------------------------------------------------------------------------
  # Time of day and ring in shift (scan_clk)
  # ----------------------------------------------------------------------------

  set_input_delay  {*}$outside -max 4000 $tod_inputs
  set_input_delay  {*}$outside -min 0    $tod_inputs
  set_input_delay  {*}$outside -max 4000 $ring_inputs
  set_input_delay  {*}$outside -min 0    $ring_inputs
  set_output_delay {*}$outside -max 4000 $ring_outputs
  set_output_delay {*}$outside -min 0    $ring_outputs

  # ----------------------------------------------------------------------------
  # Functional clock ports in shift (scan_clk)
  # ----------------------------------------------------------------------------

  set_input_delay  {*}$outside -max 4000 $clock_ports
  set_input_delay  {*}$outside -min 0    $clock_ports
}

# ------------------------------------------------------------------------------
# Reset ports
# ------------------------------------------------------------------------------

# Each reset is launched from its own domain so that the synchronizers' first
# stages become timed endpoints.
if {$mode eq "func"} {
  foreach {port clock} {rst_core_n core_clk rst_half_n half_clk rst_tod_n tod_clk rst_ring_n ring_clk} {
    set_input_delay 0 {*}[at_mean_arrival $clock] [get_ports $port]
  }
} else {
  set_input_delay 0 {*}[at_mean_arrival scan_clk] $reset_ports
}

# The resets are asynchronous and enter two-stage synchronizers in their own
# domains and across each crossing, so only a bound on the wire to the first
# stage applies.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# Hold is meaningless on an asynchronous input; the bound above stays.
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The flow reads one SDC file, so it names the scan-port file here. Sign-off
# lists both files itself.
if {[info exists ::env(SKINKOR_SCAN_SDC)]} {
  source $::env(SKINKOR_SCAN_SDC)
}
