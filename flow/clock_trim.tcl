# ==============================================================================
# clock_trim.tcl  Root padding read on global-route parasitics
# ==============================================================================

# clock_balance.tcl sizes the root padding of half_clk, tod_clk and ring_clk
# on placement parasitics. On run p6 the routed trees then came out later
# than core_clk's (half_clk 444.0 ps against 388.9 at SS), since the routed
# padding chains and tree are slower and core_clk's tree faster than
# estimated. Once global routing has given each net its layers, the means
# are measured again and the padding that overshoots, or a tree that falls
# short, is reported for the next clock-tree run.

set block [ord::get_db_block]

proc trim_mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "clock_trim: no registers on $clock"
  }
  return [expr {$sum / $count}]
}

global_route -start_incremental
estimate_parasitics -global_routing
set core_mean [trim_mean_arrival core_clk]

source $::env(SKINKOR_FLOW_DIR)/clock_roots.tcl

foreach {clock root_name} {half_clk half_root tod_clk tod_root ring_clk ring_root} {
  set mean [trim_mean_arrival $clock]
  set before $mean
  set names [clock_roots $root_name]
  set padding 0
  while {[$block findInst "${root_name}_pad_$padding"] ne "NULL"} {
    incr padding
  }
  set total $padding
  # The padding that overshoots, last buffer first, judged by each buffer's
  # own delay. It is reported, not removed: on run p12 each of three
  # attempts of the stage removed one tod_clk root buffer here (odb, inside
  # the incremental global route), and each stopped with EST-0104
  # (inconsistent parasitics state) in the setup repair after it or in
  # this step, 44 to 48 minutes in; run p11 had removed none.
  set trimmed $mean
  while {$padding > 0} {
    set last [expr {$padding - 1}]
    set step [expr {[get_property [get_pins "${root_name}_pad_$last/Y"] arrival_max_rise] \
                  - [get_property [get_pins "${root_name}_pad_$last/A"] arrival_max_rise]}]
    if {$trimmed - $core_mean < 0.5 * $step} {
      break
    }
    set trimmed [expr {$trimmed - $step}]
    incr padding -1
  }
  if {$mean < $core_mean - 20.0} {
    puts [format "clock_trim: %s falls %.1f ps short of core_clk" $clock [expr {$core_mean - $mean}]]
  }
  puts [format "clock_trim: %s mean %.1f ps, core_clk %.1f ps; %d of %d root buffers on %d root copies overshoot (mean without them %.1f ps), left in place" \
    $clock $mean $core_mean [expr {$total - $padding}] $total [llength $names] $trimmed]
}

global_route -end_incremental
estimate_parasitics -global_routing
