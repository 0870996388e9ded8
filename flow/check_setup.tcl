# ==============================================================================
# check_setup.tcl  Stop on unconstrained, unmatched, illegal or unpowered
# ==============================================================================

read_db $::env(CHECK_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]
set failures {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# OpenSTA only warns when a query matches nothing, so every query the SDC
# makes is counted here and an empty one fails.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set result [checked_QUERY {*}$args]
    if {[llength $result] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $result
  }]
}
read_sdc $::env(SKINKOR_SDC)
foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}

# The multiple-clock check ignores case analysis, so scan_clk, which test_mode
# stops at the clock muxes in func, would show on every register.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts $setup_report
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: (.*)} $line -> message]} {
    lappend failures "check_setup: $message"
  }
}

# ------------------------------------------------------------------------------
# Placement and macros
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      set example "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins unconnected, first $example"
}

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

report_tns
report_wns

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_setup: [llength $failures] failures"
  exit 1
}
puts "check_setup: clean"
exit 0
