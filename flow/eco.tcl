# ==============================================================================
# eco.tcl  Timing ECO on the routed database
# ==============================================================================

# Reads the final database with the final stage's extracted parasitics,
# repairs the setup and hold misses that are left after routing, places the
# new and resized cells, and routes again only the nets whose pins changed
# or moved. The final report and GDS steps are not yet run on its result.
#
# Run p10's sign-off found setup at SS -92.0 ps at 760 endpoints (worst
# u_rx_extractor/ev_bank_valid[11] into bank 1's queue) and hold down to
# -55.7 ps at 122 endpoints, most of them from the scan inputs to the
# chains' first flops, whose reference flop is clocked up to 75 ps before
# the capture flop. The flow's hold repair after global routing had stopped
# at its cap of 1% new buffers. On that run this script stopped in setup
# repair with RSZ-0074 (no global route to all pins of a net whose cell had
# been resized). A trial with a full global route ahead of global_route
# -start_incremental stopped with the same error on the same net, so the
# net's global route is not simply stale; the cause is not yet traced.
#
# Inputs (environment): ECO_IN_ODB, ECO_IN_SPEF, ECO_OUT_ODB,
# ECO_REPORT_DIR, SLOW_LIB_FILES, TYPICAL_LIB_FILES, FAST_LIB_FILES,
# SKINKOR_SDC, SKINKOR_FLOW_DIR, PLATFORM_DIR, FILL_CELLS, DONT_USE_CELLS,
# CELL_PAD_IN_SITES_DETAIL_PLACEMENT, HOLD_SLACK_MARGIN, NUM_CORES,
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER.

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

# The flow's constraints with the built tree, as after clock tree synthesis
set ::clock_tree_built 1
source $::env(SKINKOR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The final stage extracts one set of parasitics, which every corner reads.
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ECO_IN_SPEF)
}

set_dont_use [concat $::env(DONT_USE_CELLS) {DFFHQN* TAPCELL* FILLER* DECAP*}]

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "eco: setup endpoints failing [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
}

eco_report "before the ECO, extracted parasitics"

# ------------------------------------------------------------------------------
# Snapshot of the netlist and placement
# ------------------------------------------------------------------------------

# Each instance's master and location, and each signal net's pins, so that
# the nets whose pins change or move afterwards can be found.
proc eco_snapshot {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}

# Fill and decap cells come out, so that new cells find room; they are
# placed again after legalization.
set fill_removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed fill and decap cells removed"

set before [eco_snapshot $block]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M5-M6
global_route -start_incremental

# Setup first, then hold with the flow's margin. Every new buffer is one
# more net to route, so hold repair may add at most 1% of the instances.
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 1 -verbose} message]} {
  puts "eco: hold repair stopped: $message"
}
eco_report "after repair, new nets without parasitics"

# Only new and resized cells move: the rest are held in place through the
# legalization and set back to PLACED afterwards.
set locked {}
dict for {name record} [dict get $before inst] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq [lindex $record 0] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [eco_snapshot $block]

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

set changed_insts 0
set touched [dict create]
dict for {name record} [dict get $after inst] {
  if {[dict exists $before inst $name] && [dict get $before inst $name] eq $record} {
    continue
  }
  incr changed_insts
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} [dict get $after net] {
  if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed_insts instances new, resized or moved; [dict size $touched] nets touched, $destroyed wires removed"
if {$changed_insts == 0} {
  puts "eco: nothing to change"
}

global_route -end_incremental -congestion_report_file $::env(ECO_REPORT_DIR)/eco_congestion.rpt

# ------------------------------------------------------------------------------
# Route, fill and save
# ------------------------------------------------------------------------------

detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: $unrouted signal nets without wiring after the route"

write_db $::env(ECO_OUT_ODB)
if {$unrouted > 0} {
  puts "eco: unrouted nets remain"
  exit 1
}
