# ==============================================================================
# clock_balance.tcl  Root padding of the smaller trees to core_clk
# ==============================================================================

# The tree builder balances each clock alone, and the smaller trees arrive
# 100 ps and more before core_clk's. Buffers at their roots close the gap:
# half_clk exchanges data with core_clk, and in shift scan_clk drives all
# four trees, whose crossings are then timed as one clock.

set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
estimate_parasitics -placement

proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "clock_balance: no registers on $clock"
  }
  return [expr {$sum / $count}]
}

set core_mean [mean_arrival core_clk]

# ------------------------------------------------------------------------------
# Pad each root one buffer at a time
# ------------------------------------------------------------------------------

source $::env(SKINKOR_FLOW_DIR)/clock_roots.tcl

foreach {clock root_name} {half_clk half_root tod_clk tod_root ring_clk ring_root} {
  set mean [mean_arrival $clock]
  set before $mean

  # Each root copy keeps its last net and its driver's place.
  set roots {}
  foreach name [clock_roots $root_name] {
    set root_net [$block findNet $name]
    set driver NULL
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "clock_balance: $name has no driver"
    }
    lappend roots [list $name $root_net {*}[$driver getLocation]]
  }

  # One buffer on each copy measures the step, then the rest go in together.
  set padding 0
  set wanted 1
  while {$core_mean - $mean > 10.0 && $padding < 16 && $wanted > 0} {
    for {set step 0} {$step < $wanted} {incr step} {
      set next {}
      foreach root $roots {
        lassign $root name root_net root_x root_y
        set buffer [odb::dbInst_create $block $pad_master "${name}_pad_$padding"]
        set net [odb::dbNet_create $block "${name}_pad_${padding}_net"]
        $net setSigType CLOCK
        foreach iterm [$root_net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm Y] connect $net
        $buffer setLocation $root_x $root_y
        $buffer setPlacementStatus PLACED
        lappend next [list $name $net $root_x $root_y]
      }
      set roots $next
      incr padding
    }
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_arrival $clock]
    set per_buffer [expr {($mean - $previous) / $wanted}]
    if {$per_buffer <= 0} {
      error "clock_balance: a root buffer on $clock added no delay"
    }
    set wanted [expr {min(16 - $padding, int(round(($core_mean - $mean) / $per_buffer)))}]
  }
  # The first buffer also takes over the root wire from the mux gate, so it
  # can measure less than the rest and the bulk step then overshoots. The
  # last buffers come out again while the tree stays later than core_clk
  # by half a buffer or more.
  while {$padding > 1 && $mean - $core_mean > 0.5 * $per_buffer} {
    incr padding -1
    set next {}
    foreach root $roots {
      lassign $root name root_net root_x root_y
      set buffer [$block findInst "${name}_pad_$padding"]
      set in_net [[$buffer findITerm A] getNet]
      foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $root_net
      lappend next [list $name $in_net $root_x $root_y]
    }
    set roots $next
    estimate_parasitics -placement
    set mean [mean_arrival $clock]
  }
  puts [format "clock_balance: %s %d root buffers on %d root copies, mean %.1f -> %.1f ps, core_clk %.1f ps" \
    $clock $padding [llength $roots] $before $mean $core_mean]
}
