# ==============================================================================
# clock_trim.tcl  Root padding trimmed on global-route parasitics
# ==============================================================================

# clock_balance.tcl sizes the root padding of half_clk, tod_clk and ring_clk
# on placement parasitics. On run p6 the routed trees then came out later
# than core_clk's (half_clk 444.0 ps against 388.9 at SS), since the routed
# padding chains and tree are slower and core_clk's tree faster than
# estimated. Once global routing has given each net its layers, the means
# are measured again and the padding that overshoots is taken out, last
# buffer first. Padding is only removed here: a tree that falls short is
# reported and left to the next clock-tree run.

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
  while {$padding > 0} {
    set last [expr {$padding - 1}]
    set step [expr {[get_property [get_pins "${root_name}_pad_$last/Y"] arrival_max_rise] \
                  - [get_property [get_pins "${root_name}_pad_$last/A"] arrival_max_rise]}]
    # The last buffers go while the tree stays at least as late as
    # core_clk less half a buffer's delay without them.
    if {$mean - $core_mean < 0.5 * $step} {
      break
    }
    foreach name $names {
      set pad [$block findInst "${name}_pad_$last"]
      if {$pad eq "NULL"} {
        error "clock_trim: no root buffer ${name}_pad_$last"
      }
      set in_net  [[$pad findITerm A] getNet]
      set out_net [[$pad findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $out_net
    }
    incr padding -1
    estimate_parasitics -global_routing
    set mean [trim_mean_arrival $clock]
  }
  if {$mean < $core_mean - 20.0} {
    puts [format "clock_trim: %s falls %.1f ps short of core_clk" $clock [expr {$core_mean - $mean}]]
  }
  puts [format "clock_trim: %s %d of %d root buffers removed on %d root copies, mean %.1f -> %.1f ps, core_clk %.1f ps" \
    $clock [expr {$total - $padding}] $total [llength $names] $before $mean $core_mean]
}

global_route -end_incremental
estimate_parasitics -global_routing
