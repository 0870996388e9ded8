# ==============================================================================
# pins.tcl  Port order on the south and north edges
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_top   [expr {[$die yMax] / double($dbu)}]

# South edge in the path layer's order
set south {}
for {set position 0} {$position < 8} {incr position} {
  foreach stream {rx_in rx_out tx_in tx_out} {
    for {set bit 0} {$bit < 66} {incr bit} {
      lappend south "${stream}_block\[[expr {66 * $position + $bit}]\]"
    }
    for {set bit 0} {$bit < 10} {incr bit} {
      lappend south "${stream}_path\[[expr {10 * $position + $bit}]\]"
    }
    lappend south "${stream}_valid\[$position\]"
  }
}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend south "result_data\[$bit\]"
}
lappend south result_valid result_ready

# Alternating M5 and M7 so that neighbours share one slot pitch
set south_pitch [expr {($die_width - 4.0) / [llength $south]}]
set index 0
foreach name $south {
  set layer [expr {$index % 2 ? "M7" : "M5"}]
  set x [expr {2.0 + ($index + 0.5) * $south_pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.024 0.3} -force_to_die_boundary
  incr index
}

# North edge: time of day, ring, clocks at the centre, resets, scan
set north {}
for {set bit 0} {$bit < 80} {incr bit} { lappend north "tod_time\[$bit\]" }
lappend north tod_valid
for {set bit 0} {$bit < 64} {incr bit} { lappend north "ring_in_data\[$bit\]" }
lappend north ring_in_valid
lappend north core_clk half_clk tod_clk ring_clk scan_clk
for {set bit 0} {$bit < 64} {incr bit} { lappend north "ring_out_data\[$bit\]" }
lappend north ring_out_valid
lappend north rst_core_n rst_half_n rst_tod_n rst_ring_n test_mode scan_en
for {set bit 0} {$bit < 16} {incr bit} { lappend north "scan_in\[$bit\]" "scan_out\[$bit\]" }

set clock_index [lsearch $north core_clk]
set north_pitch 0.432
set start [expr {$die_width / 2.0 - ($clock_index + 2) * $north_pitch}]
set index 0
foreach name $north {
  set layer [expr {$index % 2 ? "M7" : "M5"}]
  set x [expr {$start + $index * $north_pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x $die_top] -pin_size {0.024 0.3} -force_to_die_boundary
  incr index
}
