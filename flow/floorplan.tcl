# ==============================================================================
# floorplan.tcl  SRAM band placement by master query
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Macros by master, in name order so that each bank's pair stays together
set wide_macros   {}
set narrow_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend wide_macros [list [$inst getName] $inst]
  } elseif {$master eq "fakeram7_256x32"} {
    lappend narrow_macros [list [$inst getName] $inst]
  }
}
set wide_macros   [lsort -index 0 $wide_macros]
set narrow_macros [lsort -index 0 $narrow_macros]
if {[llength $wide_macros] != 8 || [llength $narrow_macros] != 4} {
  error "floorplan: expected 8 fakeram_256x128 and 4 fakeram7_256x32, found [llength $wide_macros] and [llength $narrow_macros]"
}

proc snap {value} {
  # Site width of the rows
  return [expr {round($value / 0.054) * 0.054}]
}

proc place_at {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round([snap $x] * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Band geometry
set wide_width    16.72
set wide_height   84.0
set narrow_width  8.36
set narrow_height 42.0
set channel       16.2
set narrow_channel [expr {$channel + $narrow_width + 4.32}]
set trunk_gap     10.8
set band_bottom   [expr {$core_ury - $wide_height}]

# Bank widths; banks 1 and 2 hold the 256x32 columns in their channels
set bank_widths {}
for {set bank 0} {$bank < 4} {incr bank} {
  set width [expr {2 * $wide_width + ($bank == 1 || $bank == 2 ? $narrow_channel : $channel)}]
  lappend bank_widths $width
}
set used [expr {[tcl::mathop::+ {*}$bank_widths] + $trunk_gap}]
set spare [expr {(($core_urx - $core_llx) - $used) / 4.0}]

# Banks west to east
set x [expr {$core_llx + $spare / 2.0}]
for {set bank 0} {$bank < 4} {incr bank} {
  set channel_width [expr {$bank == 1 || $bank == 2 ? $narrow_channel : $channel}]

  # Pin edges face the channel; R180 and MX put the clock pin south
  set west_macro [lindex $wide_macros [expr {2 * $bank}] 1]
  set east_macro [lindex $wide_macros [expr {2 * $bank + 1}] 1]
  place_at $west_macro $x $band_bottom R180
  place_at $east_macro [expr {$x + $wide_width + $channel_width}] $band_bottom MX

  # 256x32 column on the west side of the channel, pins east toward the 256x128
  if {$bank == 1 || $bank == 2} {
    set column_x [expr {$x + $wide_width + 2.16}]
    set first [expr {$bank == 1 ? 0 : 2}]
    set lower [lindex $narrow_macros $first 1]
    set upper [lindex $narrow_macros [expr {$first + 1}] 1]
    place_at $upper $column_x [expr {$core_ury - $narrow_height}] R180
    place_at $lower $column_x $band_bottom R180
  }

  set x [expr {$x + [lindex $bank_widths $bank] + $spare}]
  if {$bank == 1} {
    set x [expr {$x + $trunk_gap}]
  }
}
