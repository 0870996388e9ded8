# ==============================================================================
# clock_report.tcl  Insertion delay and skew of core_clk and half_clk
# ==============================================================================

# One corner a session, since loading several mixes their clock latencies.
# Environment: CLOCK_ODB, CLOCK_CORNER (SS, TT or FF), CLOCK_LIBS, SKINKOR_SDC,
# PLATFORM_DIR, and CLOCK_SPEF when the database is routed.

foreach name {CLOCK_ODB CLOCK_CORNER CLOCK_LIBS SKINKOR_SDC PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_report: $name is not set"
    exit 1
  }
}

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SKINKOR_SDC)

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Register arrivals
# ------------------------------------------------------------------------------

# Late rising arrival at each register clock pin, derates included
set all_arrivals {}
set failed 0
foreach clock {core_clk half_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    puts "clock_report: the constraints define no clock $clock"
    exit 1
  }
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      puts "clock_report: no clock arrival at [get_full_name $pin]"
      set failed 1
      continue
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    puts "clock_report: $clock reaches no register"
    exit 1
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set sorted [lsort -real $arrivals]
  set low  [lindex $sorted 0]
  set high [lindex $sorted end]
  puts [format "%-3s %-9s registers %6d  mean %7.1f ps  min %7.1f  max %7.1f  skew %6.1f ps" \
    $::env(CLOCK_CORNER) $clock [llength $arrivals] [expr {$sum / [llength $arrivals]}] $low $high \
    [expr {$high - $low}]]
  lappend all_arrivals {*}$arrivals
}

set sorted [lsort -real $all_arrivals]
puts [format "%-3s both      skew %6.1f ps (parasitics %s)" $::env(CLOCK_CORNER) \
  [expr {[lindex $sorted end] - [lindex $sorted 0]}] $parasitics]
exit $failed
