# ==============================================================================
# pre_place.tcl  Density limits for global placement
# ==============================================================================

# The port strip's limit, written by floorplan.py
source $::env(SKINKOR_STRIP_TCL)

# ------------------------------------------------------------------------------
# Event queue area
# ------------------------------------------------------------------------------

# Each bank's event queue is a crossbar: eight lane inputs of 91 bits reach
# eight columns, and sixteen entries reach the read port. On run p6 the two
# queues sat at 65 to 80% cell density with the buffer trees of their lane
# inputs, and 84% of the 40,606 markers in the detailed router's report
# fell in that area. A trial placement finds where the queues go; a density
# limit over the box that holds the middle 80% of each queue's cells then
# spreads them in the placement that counts. strip_release.tcl removes both limits after
# global placement.

set queue_density 40.0
set block [ord::get_db_block]
global_placement -density $::env(PLACE_DENSITY)

set queue_xs {}
set queue_ys {}
set boxes {}
foreach bank {0 1} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[regexp "^g_bank\\\\?\\\[$bank\\\\?\\\]\\.u_queue/" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set count [llength $xs]
  if {$count < 100} {
    error "pre_place: bank $bank's event queue has only $count cells"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low  [expr {int(0.1 * $count)}]
  set high [expr {int(0.9 * $count)}]
  lappend boxes [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# One limit over both boxes, since the queues lie side by side and two
# overlapping limits would count the shared part twice.
set core [$block getCoreArea]
set x0 [expr {max([$core xMin], min([lindex $boxes 0 0], [lindex $boxes 1 0]))}]
set y0 [expr {max([$core yMin], min([lindex $boxes 0 1], [lindex $boxes 1 1]))}]
set x1 [expr {min([$core xMax], max([lindex $boxes 0 2], [lindex $boxes 1 2]))}]
set y1 [expr {min([$core yMax], max([lindex $boxes 0 3], [lindex $boxes 1 3]))}]
set limit [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
$limit setMaxDensity $queue_density
puts [format "pre_place: event queue area (%.2f %.2f) (%.2f %.2f) um at %.0f%% density" \
  [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] $queue_density]
