# ==============================================================================
# check_setup.tcl  Stop on unconstrained or illegal placement
# ==============================================================================

read_db $::env(CHECK_ODB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
sta::set_cmd_units -time ps -capacitance fF
read_sdc $::env(SKINKOR_SDC)

# Unmatched names in the SDC already stopped read_sdc above.
set failures 0

# Unconstrained endpoints, unclocked registers, loops and generated clocks
if {[check_setup -verbose]} {
  incr failures
}

if {[catch {check_placement -verbose} message]} {
  puts "check_placement: $message"
  incr failures
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check_power_grid $net: $message"
    incr failures
  }
}

report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end

if {$failures > 0} {
  puts "check_setup: $failures failures"
  exit 1
}
puts "check_setup: clean"
exit 0
