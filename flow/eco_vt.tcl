# ==============================================================================
# eco_vt.tcl  Threshold-voltage swaps on the routed database, no new wiring
# ==============================================================================

# The kit's three flavours of a cell (suffixes _R, _L and _SL) share one
# abstract: the same outline, pins and obstructions, and differ only in the
# threshold-voltage layers. A swap between flavours therefore leaves every
# wire where it was, and needs no legalization or routing, only a new final
# report and GDS. This stage, on the routed and completed ECO database:
#
#   1. extracts parasitics as the final report does and reads them for the
#      slow, typical and fast corners, with the functional mode's
#      constraints as sign-off reads them;
#   2. setup at the slow corner: cells on paths below the setup margin go
#      to the faster flavour (RVT to LVT to SLVT), one step a round, where
#      their own hold slack at every corner leaves room; a swap after which
#      the cell's hold slack at any corner falls below the hold margin is
#      undone;
#   3. clock leaves: for the setup misses left, the capture register's
#      leaf driver goes to the slower flavour or the launch register's to
#      the faster one, where setup gains and hold and clock slew allow;
#   4. slew: a driver whose net breaks the Liberty slew limit at the slow
#      corner goes to the faster flavour on the same condition;
#   5. hold: cells on paths below the hold margin at any corner go to the
#      slower flavour where their setup slack leaves room; for the hold
#      misses left, clock leaves as in step 3 the other way round (capture
#      faster, launch slower), where hold gains and setup does not lose;
#   6. writes a list of every swap, in order, which a third session
#      (ECO_MODE apply) makes on the input database, since this session's
#      database also holds the extraction.
#
# Flops, latches, macros and SRAMs are never swapped, and clock gates and
# clock-network cells only in step 3. A swap is made with replace_cell, which keeps the instance; the
# database's names carry escaped brackets, which get_cells and replace_cell
# take, so instances are found from timing pins by sta_to_db_inst. A
# second session (ECO_MODE shift) reads the result with the shift mode's
# constraints and fails if setup or hold is missed at any corner.

set_thread_count $::env(NUM_CORES)

# The apply session: the swap list of the functional session, in its
# order, on the input database, which the extraction has not touched.
if {$::env(ECO_MODE) eq "apply"} {
  read_db $::env(ECO_IN_ODB)
  set block [ord::get_db_block]
  set list [open $::env(ECO_SWAP_LIST)]
  set applied 0
  while {[gets $list line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
      puts "eco_vt: unparsed swap line: $line"
      exit 1
    }
    lassign $fields name from to reason
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $to]
    if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $from} {
      puts "eco_vt: swap does not apply: $line"
      exit 1
    }
    $inst swapMaster $master
    incr applied
  }
  close $list
  puts "eco_vt: $applied swaps applied"
  write_db $::env(ECO_OUT_ODB)
  exit 0
}

define_corners slow typical fast
foreach corner {slow typical fast} var {SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES} {
  foreach lib $::env($var) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# The functional session extracts; the shift session, on its result, reads
# the same parasitics, since no wire moved. ECO_SPEF_READY=1 reads an
# extraction already made from the same input (for trial sessions only; the
# flow's stage always extracts).
if {$::env(ECO_MODE) eq "func" && !([info exists ::env(ECO_SPEF_READY)] && $::env(ECO_SPEF_READY))} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
}

# The extraction is read before the constraints, as sign-off reads them,
# and again after them (see eco_read_session in eco_place.tcl).
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
source $::env(SKINKOR_SDC)
source $::env(SKINKOR_SCAN_SDC)
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set max_rounds   $::env(ECO_ROUNDS)

proc eco_report {label} {
  puts "eco_vt: $label"
  foreach corner {slow typical fast} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -group_path_count 1 -sort_by_slack] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack] 0] slack]
    set setup_ends [llength [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    set hold_ends  [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts [format "eco_vt:   %-7s setup %7.1f ps (%d endpoints below 0), hold %7.1f ps (%d endpoints below 0)" \
      $corner $setup $setup_ends $hold $hold_ends]
  }
  puts "eco_vt:   slew violations at the slow corner: [llength [slew_violators]]"
}

# ------------------------------------------------------------------------------
# Flavours
# ------------------------------------------------------------------------------

set ::faster {_R _L _L _SL}
set ::slower {_SL _L _L _R}

# The master name with its flavour moved one step, or "" at the end or
# where the kit has no such cell.
proc flavour_step {master steps} {
  if {![regexp {^(.*_ASAP7_75t)(_R|_L|_SL)$} $master -> base suffix]} {
    return ""
  }
  if {![dict exists $steps $suffix]} {
    return ""
  }
  set name $base[dict get $steps $suffix]
  if {[$::db findMaster $name] eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

# Cells that may be swapped: combinational standard cells off the clock
# network
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} {
      return 0
    }
  }
  return 1
}

# Worst slack of the cell's output pins over the three corners
proc cell_slack {inst delay} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_hold {} {
  set worst 1e9
  foreach corner {slow typical fast} {
    set slack [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack] 0] slack]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

proc worst_setup {} {
  get_property [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0] slack
}

# Instances on the data paths of the given path ends, launch and capture
# registers left out
proc path_insts {paths} {
  set insts [dict create]
  foreach path $paths {
    set points [get_property $path points]
    foreach point [lrange $points 1 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL"} {
        dict set insts [$inst getName] $inst
      }
    }
  }
  dict values $insts
}

proc slew_violators {} {
  set lines ""
  with_output_to_variable lines {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $lines \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  lsort -unique $pins
}

set swaps {}
set ::frozen [dict create]

proc swap {inst to reason} {
  set from [[$inst getMaster] getName]
  replace_cell [$inst getName] $to
  lappend ::swaps [list [$inst getName] $from $to $reason]
  return $from
}

# The shift session only reads the result: the swaps are made for the
# functional mode, and the shift mode's clocks must still meet setup and
# hold at every corner.
if {$::env(ECO_MODE) eq "shift"} {
  eco_report "shift mode after the swaps"
  set failed 0
  foreach corner {slow typical fast} {
    foreach delay {max min} {
      set slack [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0] slack]
      if {$slack < 0} {
        puts "eco_vt: shift mode misses $delay at $corner by [format %.1f $slack] ps"
        report_checks -path_delay $delay -scenes $corner -digits 1
        incr failed
      }
    }
  }
  exit [expr {$failed ? 1 : 0}]
}

eco_report "before the swaps"

# ------------------------------------------------------------------------------
# Setup at the slow corner
# ------------------------------------------------------------------------------

for {set round 1} {$round <= $max_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  if {![llength $paths]} {
    break
  }
  set made {}
  set skipped [dict create frozen 0 kept 0 fastest 0 hold 0]
  foreach inst [path_insts $paths] {
    set name [$inst getName]
    if {[dict exists $::frozen $name]} {
      dict incr skipped frozen
      continue
    }
    if {![swappable $inst]} {
      dict incr skipped kept
      continue
    }
    set to [flavour_step [[$inst getMaster] getName] $::faster]
    if {$to eq ""} {
      dict incr skipped fastest
      continue
    }
    if {[cell_slack $inst min] < $hold_margin + 5.0} {
      dict incr skipped hold
      continue
    }
    lappend made [list $inst [swap $inst $to setup]]
  }
  puts "eco_vt: setup round $round, cells left as they were: $skipped"
  # A swap after which the cell's own hold slack at any corner is below the
  # hold margin is undone, and the cell is not tried again.
  set undone 0
  foreach entry $made {
    lassign $entry inst from
    if {[cell_slack $inst min] < $hold_margin} {
      swap $inst $from undo
      dict set ::frozen [$inst getName] 1
      incr undone
    }
  }
  puts [format "eco_vt: setup round %d: %d endpoints below %.1f ps, %d swaps, %d undone, worst setup %.1f ps, worst hold %.1f ps" \
    $round [llength $paths] $setup_margin [llength $made] $undone [worst_setup] [worst_hold]]
  if {[llength $made] == $undone} {
    break
  }
}

# ------------------------------------------------------------------------------
# Clock leaves for the setup misses left
# ------------------------------------------------------------------------------

# Paths whose cells are all at the fastest flavour can still gain from the
# clock: the leaf driver of the capture register (a tree buffer or a clock
# gate) goes to the slower flavour, so that the capture clock comes later,
# or the launch register's leaf driver to the faster flavour. A swap stays
# only where the slow corner's setup TNS improves and its worst setup does
# not fall, no corner gains a hold miss or deepens one, every register on
# the leaf keeps the hold margin on its data pins at every corner, and the
# clock pins on the leaf stay under a slew of ECO_CLOCK_SLEW at the typical
# corner, where sign-off reads clock slew.

proc setup_state {} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  list $tns [worst_setup] [llength $paths]
}

proc hold_state {} {
  set state {}
  foreach corner {slow typical fast} {
    set worst [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack] 0] slack]
    set count [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    lappend state $worst $count
  }
  return $state
}

# The register's clock pin: its input pin on the clock network
proc clock_pin {inst} {
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

# The driver instance of the net on a pin
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return NULL
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [sta::sta_to_db_inst [$driver instance]]
  }
  return NULL
}

# Registers' worst hold slack on their data pins and the worst slew at the
# typical corner on their clock pins, over the leaf that the driver feeds.
# The pin property slew_max is the worst over all scenes, so the typical
# scene's slew is read from the pin's timing vertices.
proc leaf_figures {driver} {
  set hold 1e9
  set slew 0.0
  set typical [list [sta::find_scene typical]]
  foreach out [get_pins -quiet -of_objects [get_cells [$driver getName]] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $out]
    if {$net eq ""} {
      continue
    }
    foreach sink [get_pins -quiet -of_objects $net -filter "direction == input"] {
      foreach vertex [$sink vertices] {
        foreach edge {rise fall} {
          set sink_slew [$vertex slew_scenes_string $edge $typical max false 3]
          if {[string is double -strict $sink_slew]} {
            set slew [expr {max($slew, $sink_slew)}]
          }
        }
      }
      set inst [sta::sta_to_db_inst [$sink instance]]
      foreach pin [get_pins -quiet -of_objects [$sink instance] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
          continue
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $hold} {
          set hold $slack
        }
      }
    }
  }
  list $hold $slew
}

proc clock_swap_ok {before_setup before_hold driver} {
  lassign [setup_state] tns worst count
  lassign $before_setup tns0 worst0 count0
  if {$tns <= $tns0 + 0.5 || $worst < $worst0 - 0.05} {
    return "setup TNS [format %.1f $tns0] to [format %.1f $tns], worst [format %.1f $worst0] to [format %.1f $worst]"
  }
  foreach {worst count} [hold_state] {worst0 count0} $before_hold corner {slow typical fast} {
    if {$count > $count0 || $worst < min($worst0, 0.0) - 0.05} {
      return "hold at $corner [format %.1f $worst0] ($count0) to [format %.1f $worst] ($count)"
    }
  }
  lassign [leaf_figures $driver] hold slew
  if {$hold < $::hold_margin} {
    return "leaf hold [format %.1f $hold]"
  }
  if {$slew > $::env(ECO_CLOCK_SLEW)} {
    return "leaf clock slew [format %.1f $slew] ps at typical"
  }
  return ""
}

# Path ends below 0: at the slow corner for setup, at any corner for hold.
# Each corner's path ends are read before the next search frees them.
proc clock_candidates {kind} {
  set candidates [dict create]
  set corners [expr {$kind eq "setup" ? {slow} : {slow typical fast}}]
  # For setup the capture clock comes later and the launch clock earlier;
  # for hold the other way round.
  set capture_step [expr {$kind eq "setup" ? "slower" : "faster"}]
  set launch_step  [expr {$kind eq "setup" ? "faster" : "slower"}]
  foreach corner $corners {
    set paths [find_timing_paths -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    foreach path $paths {
      foreach side {endpoint startpoint} step [list $capture_step $launch_step] {
        set pin [get_property $path $side]
        if {[get_property $pin is_port]} {
          continue
        }
        set clock [clock_pin [sta::sta_to_db_inst [$pin instance]]]
        if {$clock eq ""} {
          continue
        }
        set driver [driver_of $clock]
        if {$driver ne "NULL"} {
          dict incr candidates [list [$driver getName] $step]
        }
      }
    }
  }
  return $candidates
}

proc hold_tns {} {
  set tns 0.0
  foreach corner {slow typical fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
    }
  }
  return $tns
}

# Why a clock swap for the given kind is to be undone, or "" to keep it
proc clock_swap_check {kind before_setup before_hold before_hold_tns driver} {
  lassign [setup_state] tns worst count
  lassign $before_setup tns0 worst0 count0
  if {$kind eq "setup"} {
    if {$tns <= $tns0 + 0.5 || $worst < $worst0 - 0.05} {
      return "setup TNS [format %.1f $tns0] to [format %.1f $tns], worst [format %.1f $worst0] to [format %.1f $worst]"
    }
  } elseif {$count > $count0 || $worst < min($worst0, 0.0) - 0.05} {
    return "setup worst [format %.1f $worst0] ($count0) to [format %.1f $worst] ($count)"
  }
  foreach {worst count} [hold_state] {worst0 count0} $before_hold corner {slow typical fast} {
    if {$count > $count0 || $worst < min($worst0, 0.0) - 0.05} {
      return "hold at $corner [format %.1f $worst0] ($count0) to [format %.1f $worst] ($count)"
    }
  }
  if {$kind eq "hold"} {
    set hold_tns [hold_tns]
    if {$hold_tns <= $before_hold_tns + 0.5} {
      return "hold TNS [format %.1f $before_hold_tns] to [format %.1f $hold_tns]"
    }
  }
  lassign [leaf_figures $driver] hold slew
  if {$kind eq "setup" && $hold < $::hold_margin} {
    return "leaf hold [format %.1f $hold]"
  }
  if {$slew > $::env(ECO_CLOCK_SLEW)} {
    return "leaf clock slew [format %.1f $slew] ps at typical"
  }
  return ""
}

# Rounds of clock leaf swaps for one kind. A leaf whose swap was undone is
# not tried again; a kept one may take a further step in a later round.
proc clock_rounds {kind} {
  set refused [dict create]
  for {set round 1} {$round <= $::max_rounds} {incr round} {
    set candidates [clock_candidates $kind]
    if {![dict size $candidates]} {
      break
    }
    set kept 0
    set trials 0
    set moved [dict create]
    foreach {key ends} [lsort -integer -decreasing -stride 2 -index 1 $candidates] {
      lassign $key name direction
      if {[dict exists $refused $key] || [dict exists $moved $name]} {
        continue
      }
      set driver [$::block findInst $name]
      if {$driver eq "NULL"} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        continue
      }
      set to [flavour_step $master [expr {$direction eq "slower" ? $::slower : $::faster}]]
      if {$to eq ""} {
        continue
      }
      incr trials
      set before_setup [setup_state]
      set before_hold [hold_state]
      set before_hold_tns [expr {$kind eq "hold" ? [hold_tns] : 0.0}]
      swap $driver $to "clock $kind"
      set why [clock_swap_check $kind $before_setup $before_hold $before_hold_tns $driver]
      if {$why ne ""} {
        swap $driver $master undo
        dict set refused $key 1
        puts "eco_vt: clock leaf for $kind: $name to $to undone: $why"
      } else {
        incr kept
        dict set moved $name 1
        lassign [setup_state] tns worst count
        puts [format "eco_vt: clock leaf for %s: %s to %s kept (%d path ends): setup worst %.1f ps, %d endpoints below 0; hold TNS %.1f ps" \
          $kind $name $to $ends $worst $count [hold_tns]]
      }
    }
    puts "eco_vt: clock round $round for $kind: $trials leaf swaps tried, $kept kept"
    if {!$kept} {
      break
    }
  }
}

set ::hold_margin $hold_margin
set ::max_rounds $max_rounds
if {[catch {clock_rounds setup} message]} {
  puts "eco_vt: clock rounds for setup stopped: $message"
}

# ------------------------------------------------------------------------------
# Slew at the slow corner
# ------------------------------------------------------------------------------

for {set round 1} {$round <= $max_rounds} {incr round} {
  set made 0
  set pins [slew_violators]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {$inst eq "NULL" || [dict exists $::frozen [$inst getName]] || ![swappable $inst]} {
        continue
      }
      set to [flavour_step [[$inst getMaster] getName] $::faster]
      if {$to eq "" || [cell_slack $inst min] < $hold_margin + 5.0} {
        continue
      }
      swap $inst $to slew
      incr made
    }
  }
  puts "eco_vt: slew round $round: [llength $pins] pins over the limit, $made drivers swapped"
  if {!$made} {
    break
  }
}

# ------------------------------------------------------------------------------
# Hold at every corner
# ------------------------------------------------------------------------------

for {set round 1} {$round <= $max_rounds} {incr round} {
  # Each corner's path ends are read before the next search, which frees them.
  set count 0
  set insts [dict create]
  foreach corner {slow typical fast} {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $hold_margin]
    incr count [llength $paths]
    foreach inst [path_insts $paths] {
      dict set insts [$inst getName] $inst
    }
  }
  if {!$count} {
    break
  }
  set made 0
  foreach inst [dict values $insts] {
    set name [$inst getName]
    if {![swappable $inst]} {
      continue
    }
    set to [flavour_step [[$inst getMaster] getName] $::slower]
    if {$to eq "" || [cell_slack $inst max] < $setup_margin + 30.0} {
      continue
    }
    swap $inst $to hold
    dict set ::frozen $name 1
    incr made
  }
  puts [format "eco_vt: hold round %d: %d paths below %.1f ps, %d swaps, worst hold %.1f ps, worst setup %.1f ps" \
    $round $count $hold_margin $made [worst_hold] [worst_setup]]
  if {!$made} {
    break
  }
}

# Hold misses left after the hold swaps: their registers' clock leaves
if {[catch {clock_rounds hold} message]} {
  puts "eco_vt: clock rounds for hold stopped: $message"
}

eco_report "after the swaps"
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout cap slew} -digits 1

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set counts [dict create]
foreach entry $::swaps {
  dict incr counts [lindex $entry 3]
}
puts "eco_vt: swaps by reason: $counts"
set list [open $::env(ECO_SWAP_LIST) w]
foreach entry $::swaps {
  puts $list [join $entry "\t"]
}
close $list

# The database now also holds the extraction, so it is not written: the
# apply session makes the swaps on the input database instead.
