# ==============================================================================
# pre_cts.tcl  Clock wire model and clock mux drive
# ==============================================================================

# The platform models clock wires at signal-wire resistance, while the tree
# is routed on M5, which has less than half of it.
set_wire_rc -clock -layer M5

# The clock muxes are synthesized from plain gates at x1, which put about
# 130 ps on the root before the first tree buffer. They take SLVT x2 cells.
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_(core|half|tod|ring)_mux/} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  regsub {x1_} $master {x2_} stronger
  regsub {_(R|L)$} $stronger {_SL} stronger
  if {$stronger ne $master} {
    replace_cell [$inst getName] $stronger
  }
}

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked SRAMs
# 150 ps ahead of their flops. Their clock pins are hung on the register
# tree once it is built (post_cts.tcl).
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::sram_clocks [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "pre_cts: [llength $::sram_clocks] SRAM clock pins held off the tree"

# ------------------------------------------------------------------------------
# Clock muxes at their ports
# ------------------------------------------------------------------------------

# The placer sees a clock mux only through its small nets, since the clock
# net behind it is too large to pull it. On run p11's placement core_clk's
# mux had its port gate 130 um from the port and its output gate another
# 134 um away, each leg driven by a NAND2x2 at a slew of 150 to 195 ps, and
# the clock reached the first tree buffer 225 ps after the port at SS
# (241 ps routed), about half of the mean register arrival. Each mux's
# gates, with any buffer that repair put inside it, go to the free point
# of the core nearest to its clock port and are legalized there. The tree
# builder then moves each mux's output gate to the root of its tree, as it
# did before, and buffers the one long leg that is left, from the gate at
# the port; on run p11's placement core_clk then reached the first tree
# buffer 142 ps after the port at SS.
proc free_point_near {block x y keepout} {
  set core [$block getCoreArea]
  set step [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    }
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  set best {}
  for {set px [$core xMin]} {$px <= [$core xMax]} {incr px $step} {
    for {set py [$core yMin]} {$py <= [$core yMax]} {incr py $step} {
      set free 1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
  }
  if {$best eq ""} {
    error "pre_cts: no free point in the core"
  }
  lrange $best 1 2
}

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach clock {core half tod ring} {
  set port [$block findBTerm ${clock}_clk]
  if {$port eq "NULL"} {
    error "pre_cts: no port ${clock}_clk"
  }
  set box [$port getBBox]
  lassign [free_point_near $block [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] [expr {4 * $units}]] x y
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match "u_${clock}_mux/*" [$inst getName]]} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  if {!$moved} {
    error "pre_cts: no cells in u_${clock}_mux"
  }
  puts [format "pre_cts: %d cells of u_%s_mux to (%.3f, %.3f)" $moved $clock \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
