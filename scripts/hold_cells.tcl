# ==============================================================================
# hold_cells.tcl  Hold-cell area share and hold slack at TT
# ==============================================================================

# A hold cell is a buffer that repair_timing -hold inserted, which the
# resizer names hold<N> under the hierarchy it lands in, a hold buffer of
# the wiring ECO (flow/eco_fix.tcl, named eco_hold_<N>), or an instance of
# the kit's delay cells HB1xp67 to HB4xp67 at any threshold voltage. Taps,
# fill and decap are no standard cells here, since they have no signal pin.
# Environment: HOLD_ODB, HOLD_LIBS (TT), SKINKOR_SDC, PLATFORM_DIR, and
# HOLD_SPEF for extracted parasitics.

# The budget's name is the script's own: the scan constraints, sourced at
# the top level below, set a variable named budget of their own.
set hold_cell_budget 10.0

foreach name {HOLD_ODB HOLD_LIBS SKINKOR_SDC PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold_cells: $name is not set"
    exit 1
  }
}

foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)

# ------------------------------------------------------------------------------
# Cell areas
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Per master: area in um2 and whether it is a logic cell
proc master_kind {master dbu} {
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set logic 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set logic 1
    }
  }
  if {[$master isBlock]} {
    set logic 0
  }
  return [list $area $logic]
}

set masters {}
set cell_area 0.0
set hold_area 0.0
set hold_buffers 0
set delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $masters $name]} {
    dict set masters $name [master_kind $master $dbu]
  }
  lassign [dict get $masters $name] area logic
  if {!$logic} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^HB[1-4]xp67_ASAP7_75t_(L|R|SL)$} $name]} {
    incr delay_cells
  } elseif {[regexp {(^|/)(hold|eco_hold_)[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  } else {
    continue
  }
  set hold_area [expr {$hold_area + $area}]
}

if {$cell_area <= 0.0} {
  puts "hold_cells: the database holds no standard cell"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]

# ------------------------------------------------------------------------------
# Hold at TT, functional mode
# ------------------------------------------------------------------------------

# With an extraction, it is read before the constraints, as sign-off
# reads them: the port budgets count from the register whose clock arrival
# is the mean, chosen when the constraints are read, and read after them
# the extraction had left that choice to arrivals without wires (on run
# p11's route this check read TT hold at -38.9 ps where sign-off read
# -79.2 ps). It is read again after the constraints, since their output
# loads are timed wrongly until it is.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set extracted [expr {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""}]
if {$extracted} {
  read_spef $::env(HOLD_SPEF)
}
read_sdc $::env(SKINKOR_SDC)

if {$extracted} {
  read_spef $::env(HOLD_SPEF)
  set parasitics "extracted from [file tail $::env(HOLD_SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set worst [worst_slack -min]
set violations [sta::endpoint_violation_count min]
if {![string is double -strict $worst] || abs($worst) > 1e6} {
  puts "hold_cells: no hold path is timed"
  exit 1
}

puts [format "hold cells %.1f%% of standard-cell area (budget %.0f%%): hold buffers %d, delay cells %d, %.2f of %.2f um2; TT func hold WNS %.1f ps with %d violating endpoints (budget 0), parasitics %s" \
  $share $hold_cell_budget $hold_buffers $delay_cells $hold_area $cell_area $worst $violations $parasitics]

if {$share >= $hold_cell_budget || $violations > 0 || $worst < 0} {
  exit 1
}
exit 0
