# ==============================================================================
# eco.tcl  Timing repair on the routed database, one mode
# ==============================================================================

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Libraries, database, constraints and parasitics
# ------------------------------------------------------------------------------

define_corners slow typical fast
foreach corner {slow typical fast} var {SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES} {
  foreach lib $::env($var) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]

# The constraints as sign-off reads them in this mode, with the built tree
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
source $::env(SKINKOR_SDC)
source $::env(SKINKOR_SCAN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The final stage extracts one set of parasitics, which every corner reads.
# Nets made by an earlier mode's repair have none and count as unloaded.
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ECO_IN_SPEF)
}

set_dont_use [concat $::env(DONT_USE_CELLS) {DFFHQN* TAPCELL* FILLER* DECAP*}]

proc eco_report {label} {
  puts "eco: $::env(ECO_MODE), $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "eco: $::env(ECO_MODE), setup endpoints failing [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
}

eco_report "before repair"

# ------------------------------------------------------------------------------
# Snapshot of the netlist and placement
# ------------------------------------------------------------------------------

# The first mode removes fill and decap, so that new cells find room, and
# writes each instance's master and location and each signal net's pins;
# the route step compares against it to find the nets to route again.
if {![file exists $::env(ECO_SNAPSHOT)]} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco: $removed fill and decap cells removed"

  set snapshot [open $::env(ECO_SNAPSHOT).tmp w]
  foreach inst [$block getInsts] {
    puts $snapshot [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    puts $snapshot [list net [$net getName] [lsort $pins]]
  }
  close $snapshot
  file rename -force $::env(ECO_SNAPSHOT).tmp $::env(ECO_SNAPSHOT)
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M5-M6
global_route -start_incremental

# No rebuffering or cloning in setup repair, which stopped on run p10's
# database with RSZ-0074 (the global route of an already wired net reached
# one of its pins), so only sizing, Vt swaps, pin swaps and buffer removal
# run. Slew repair comes first.
if {$::env(ECO_MODE) eq "func"} {
  if {[catch {repair_design -slew_margin 0 -cap_margin 0 -verbose} message]} {
    puts "eco: slew repair stopped: $message"
  }
  eco_report "after slew repair"
  if {[catch {repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning -verbose} message]} {
    puts "eco: setup repair stopped: $message"
  }
}

# Hold with the flow's margin, at most 2% new instances
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2 -verbose} message]} {
  puts "eco: hold repair stopped: $message"
}

eco_report "after repair, new nets without parasitics"

write_db $::env(ECO_OUT_ODB)
