# ==============================================================================
# eco_fix.tcl  Port buffers, hold buffers and driver sizes that need new wiring
# ==============================================================================

# On the database with the threshold-voltage swaps (7_eco_vt.odb), with the
# functional mode's constraints and the swap stage's extraction read for the
# slow, typical and fast corners, this stage makes the edits that no swap
# between flavours could:
#
#   1. a buffer at each input port (clocks aside) that meets anything other
#      than a buffer, since the scan chain stitching connects scan inputs
#      straight to their chain heads;
#   2. setup: where setup at SS is missed, larger drives of the cells on
#      the path, up to ECO_SETUP_TARGET (up to three rounds);
#   3. hold: a buffer ahead of each register pin whose hold slack at any
#      corner is below ECO_HOLD_TARGET, where the pin's setup slack leaves
#      ECO_HOLD_SETUP_ROOM; up to ECO_HOLD_ROUNDS rounds, one buffer
#      each;
#   4. slew: the driver of each net that breaks the Liberty slew limit at the
#      slow corner goes to the next larger drive of its kind and flavour,
#      the smallest that clears the net, where its own hold slack keeps the
#      hold margin; where no size clears it, a buffer at the midpoint
#      between the driver and the pins over the limit takes them over.
#
# The timing of an inserted buffer's nets is judged without their wiring
# (they have no parasitics until the final stage extracts), so the final
# report and sign-off read the result. The stage then removes the fill
# cells, legalizes with every other cell locked, places the fill again,
# connects the supplies, and removes the wiring of every net that a new,
# resized or moved cell touches. eco_complete.tcl routes those nets with
# every other wire kept. A list of the edits is written beside the database.

source [file join [file dirname [info script]] eco_place.tcl]
eco_read_session
set block [ord::get_db_block]
set db [ord::get_db]

set hold_target $::env(ECO_HOLD_TARGET)
set hold_rounds $::env(ECO_HOLD_ROUNDS)
set setup_target $::env(ECO_SETUP_TARGET)
set setup_room  $::env(ECO_HOLD_SETUP_ROOM)
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_cell   $::env(ECO_HOLD_CELL)
set port_cell   $::env(ECO_PORT_CELL)
set slew_cell   $::env(ECO_SLEW_BUFFER)

# Every instance's master, location and orientation before the edits
set before [eco_snapshot $block]

proc slew_violators {} {
  set lines ""
  with_output_to_variable lines {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $lines \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      puts "eco_fix: unparsed slew line: $line"
      exit 1
    }
  }
  lsort -unique $pins
}

proc worst {delay corner} {
  get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0] slack
}

proc fix_report {label} {
  puts "eco_fix: $label"
  foreach corner {slow typical fast} {
    set setup_ends [llength [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    set hold_ends  [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts [format "eco_fix:   %-7s setup %7.1f ps (%d endpoints below 0), hold %7.1f ps (%d endpoints below 0)" \
      $corner [worst max $corner] $setup_ends [worst min $corner] $hold_ends]
  }
  puts "eco_fix:   slew violations at the slow corner: [llength [slew_violators]]"
}

# Pin location in DBU: the centre of the instance's outline
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# insert_buffer returns the new instance, whose name carries a number
# after the given one; it is placed at the given point and its name returned.
proc place_near {inserted x y} {
  set inst [sta::sta_to_db_inst $inserted]
  if {$inst eq "NULL"} {
    puts "eco_fix: inserted cell not found"
    exit 1
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return [$inst getName]
}

# Larger drives of the same kind and flavour, smallest first; the platform's
# barred sizes (x1p, xp) are left out.
proc larger_sizes {master} {
  if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind drive fast vt]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {[regexp "^${kind}x(\[0-9\]+)(f?)_ASAP7_75t_${vt}\$" $name -> size f] && $size > $drive
        && [$::db findMaster $name] ne "NULL"} {
      lappend sizes [list $size $f $name]
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 $sizes] {
    if {[lindex $entry 2] ni $names} {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

proc cell_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set edits {}
set serial 0

fix_report "before the edits"

# ------------------------------------------------------------------------------
# 1. Port buffers
# ------------------------------------------------------------------------------

set clock_sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] 1
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $clock_sources $name]} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  if {![signal_net $net]} {
    continue
  }
  set others {}
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $others]} {
    continue
  }
  set buffer eco_port_[incr serial]
  set inserted [insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex [get_lib_cells */$port_cell] 0] \
    -buffer_name $buffer -net_name ${buffer}_net]
  set box [$bterm getBBox]
  # The buffer starts at the port; legalization brings it into the rows.
  set buffer [place_near $inserted [$box xMin] [$box yMin]]
  lappend edits [list port $name $buffer $port_cell "meets [join $others {, }]"]
  puts "eco_fix: port $name meets [join $others {, }]: $buffer ($port_cell) inserted"
}

# ------------------------------------------------------------------------------
# 2. Setup by cell size
# ------------------------------------------------------------------------------

# Setup misses at SS that the swaps left: the combinational cells on the
# path, from its start, each go to the smallest larger drive of their kind
# and flavour that brings the endpoint to ECO_SETUP_TARGET, or else to the
# one that gives it the most slack, until the endpoint reaches that target.
# A size is taken only where the worst setup of the block does not get
# worse and the cell keeps the hold margin. On run p11's route the swaps
# left one clock gate's enable at -13.1 ps, behind an INVx1 and a BUFx2
# that each drive ten pins.
proc path_cells {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]} {
      continue
    }
    if {$inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}

proc endpoint_setup {name} {
  set slack [get_property [get_pins $name] slack_max]
  expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}
}

for {set round 1} {$round <= 3} {incr round} {
  # The path ends are read before any search frees them.
  set work {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max 0] {
    lappend work [list [get_full_name [get_property $path endpoint]] [path_cells $path]]
  }
  if {![llength $work]} {
    break
  }
  set made 0
  foreach entry $work {
    lassign $entry end insts
    foreach inst $insts {
      if {[endpoint_setup $end] >= $setup_target} {
        break
      }
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set best_slack [endpoint_setup $end]
      set block_worst [worst max slow]
      set best $master
      foreach size [larger_sizes $master] {
        replace_cell $name $size
        set slack [endpoint_setup $end]
        if {$slack > $best_slack + 0.5 && [worst max slow] >= min($block_worst, $slack) - 0.05
            && [cell_hold $inst] >= $hold_margin} {
          set best_slack $slack
          set best $size
          if {$slack >= $setup_target} {
            break
          }
        }
      }
      replace_cell $name $best
      if {$best ne $master} {
        lappend edits [list size $name $master $best [format "setup at %s, %.1f ps after" $end $best_slack]]
        puts [format "eco_fix: setup round %d: %s %s to %s, %s at %.1f ps" $round $name $master $best $end $best_slack]
        incr made
      }
    }
  }
  puts [format "eco_fix: setup round %d: %d endpoints below 0 at SS, %d cells resized, worst %.1f ps" \
    $round [llength $work] $made [worst max slow]]
  if {!$made} {
    break
  }
}

# ------------------------------------------------------------------------------
# 3. Hold buffers
# ------------------------------------------------------------------------------

for {set round 1} {$round <= $hold_rounds} {incr round} {
  # Each corner's path ends are read before the next search frees them.
  set ends [dict create]
  foreach corner {slow typical fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $hold_target] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $ends $name] || [lindex [dict get $ends $name] 1] > $slack} {
        dict set ends $name [list $corner $slack [get_full_name [get_property $path startpoint]]]
      }
    }
  }
  if {![dict size $ends]} {
    break
  }
  set made 0
  dict for {name entry} $ends {
    lassign $entry corner slack start
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco_fix: hold endpoint $name is a port or not found; left"
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup eq "INF" || $setup < $setup_room} {
      puts [format "eco_fix: hold endpoint %s (%.1f ps at %s) left: setup slack %s ps" $name $slack $corner $setup]
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set buffer eco_hold_[incr serial]
    set inserted [insert_buffer -load_pins $pin -buffer_cell [lindex [get_lib_cells */$hold_cell] 0] \
      -buffer_name $buffer -net_name ${buffer}_net]
    set buffer [place_near $inserted {*}[inst_centre $inst]]
    lappend edits [list hold $name $buffer $hold_cell [format "%.1f ps at %s from %s, setup %.1f ps" $slack $corner $start $setup]]
    puts [format "eco_fix: hold round %d: %s %.1f ps at %s (from %s), setup %.1f ps: %s inserted" \
      $round $name $slack $corner $start $setup $buffer]
    incr made
  }
  puts "eco_fix: hold round $round: [dict size $ends] endpoints below [format %.1f $hold_target] ps, $made buffers"
  if {!$made} {
    break
  }
}

# ------------------------------------------------------------------------------
# 4. Slew
# ------------------------------------------------------------------------------

proc net_violators {net_name} {
  set pins {}
  foreach pin [slew_violators] {
    set p [get_pins -quiet $pin]
    if {$p ne "" && [get_full_name [get_nets -quiet -of_objects $p]] eq $net_name} {
      lappend pins $pin
    }
  }
  return $pins
}

set drivers [dict create]
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco_fix: slew at $name, a port or not found; left"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict lappend drivers [get_full_name $net] [get_full_name $driver]
  }
}
dict for {net_name driver_pins} $drivers {
  set driver_pin [get_pins [lindex $driver_pins 0]]
  set inst [sta::sta_to_db_inst [$driver_pin instance]]
  set master [[$inst getMaster] getName]
  set over [net_violators $net_name]
  set fixed 0
  foreach size [larger_sizes $master] {
    replace_cell [$inst getName] $size
    if {![llength [net_violators $net_name]] && [cell_hold $inst] >= $hold_margin} {
      lappend edits [list size [$inst getName] $master $size "slew on $net_name at [join $over {, }]"]
      puts "eco_fix: slew on $net_name: [$inst getName] $master to $size"
      set fixed 1
      break
    }
  }
  if {$fixed} {
    continue
  }
  replace_cell [$inst getName] $master
  # No size clears the net: a buffer at the midpoint between the driver and
  # the pins over the limit takes those pins over.
  set over [net_violators $net_name]
  set x 0
  set y 0
  foreach pin $over {
    lassign [inst_centre [sta::sta_to_db_inst [[get_pins $pin] instance]]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set n [llength $over]
  lassign [inst_centre $inst] dx dy
  set buffer eco_slew_[incr serial]
  set inserted [insert_buffer -load_pins [get_pins $over] -buffer_cell [lindex [get_lib_cells */$slew_cell] 0] \
    -buffer_name $buffer -net_name ${buffer}_net]
  set buffer [place_near $inserted [expr {($dx + $x / $n) / 2}] [expr {($dy + $y / $n) / 2}]]
  lappend edits [list slew-buffer $net_name $buffer $slew_cell "no size of $master clears [join $over {, }]"]
  puts "eco_fix: slew on $net_name: no size of $master clears it; $buffer ($slew_cell) takes [join $over {, }]"
}

fix_report "after the edits (new nets without parasitics)"

# ------------------------------------------------------------------------------
# Legalization and wiring removal
# ------------------------------------------------------------------------------

eco_legalize $block $before eco_fix
lassign [eco_touched_nets $block $before eco_fix] changed touched
set destroyed [eco_remove_wiring $block $touched eco_fix]
puts "eco_fix: $changed cells new, resized or moved; [dict size $touched] nets touched, $destroyed wires removed"
eco_write_edits $edits $::env(ECO_EDIT_LIST) eco_fix
write_db $::env(ECO_OUT_ODB)
