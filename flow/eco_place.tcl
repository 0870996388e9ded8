# ==============================================================================
# eco_place.tcl  Legalization and wiring removal after an ECO's cell edits
# ==============================================================================

# Sourced by eco_fix.tcl and eco_clock.tcl. eco_read_session opens the
# stage's timing view: the slow, typical and fast corners' libraries, the
# input database (ECO_IN_ODB), the functional mode's constraints and the
# extraction ECO_SPEF for each corner. The caller takes a snapshot of
# every instance (eco_snapshot) before its edits; after them, eco_legalize
# removes the fill cells of the fill stage (FILL_CELLS), so that new and
# larger cells find room, legalizes with every unchanged cell locked, and
# places the fill again; eco_touched_nets lists the signal nets of every
# new, resized or moved cell, and eco_remove_wiring removes their wiring for
# eco_complete.tcl to route them with every other wire kept.

proc eco_read_session {} {
  set_thread_count $::env(NUM_CORES)
  define_corners slow typical fast
  foreach corner {slow typical fast} var {SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES} {
    foreach lib $::env($var) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(ECO_IN_ODB)
  # The extraction is read before the constraints, as sign-off reads them:
  # the port budgets count from the register whose clock arrival is the
  # mean at each corner, and that register is chosen when the constraints
  # are read. Read first, the constraints had chosen it from arrivals
  # without wires, and on run p11's route this session read hold from the
  # scan inputs at -25.0 ps at SS where sign-off read -72.0 ps. The
  # extraction is read again after the constraints, since their output
  # loads are timed wrongly until it is.
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(SKINKOR_SDC)]
  uplevel #0 [list source $::env(SKINKOR_SCAN_SDC)]
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

proc signal_net {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc eco_cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# Master, location and orientation of every instance, by name
proc eco_snapshot {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [eco_cell_state $inst]
  }
  return $before
}

proc eco_legalize {block before tag} {
  set fill_removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
      incr fill_removed
    }
  }
  puts "$tag: $fill_removed fill cells removed"
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -global -left 0 -right 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# Returns {changed touched}: the count of new, resized or moved cells and a
# dict of the signal nets on their pins.
proc eco_touched_nets {block before tag} {
  set changed 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      continue
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_cell_state $inst]} {
      continue
    }
    incr changed
    puts "$tag: changed cell $name [[$inst getMaster] getName] at [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      if {[signal_net [$iterm getNet]]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  list $changed $touched
}

# Removes the wiring of the touched nets; returns how many had wiring.
proc eco_remove_wiring {block touched tag} {
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "$tag: touched net $name not found"
      exit 1
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Writes the edit list (one tab-separated line an edit) and prints the
# count of each kind.
proc eco_write_edits {edits path tag} {
  set list [open $path w]
  foreach entry $edits {
    puts $list [join $entry "\t"]
  }
  close $list
  set counts [dict create]
  foreach entry $edits {
    dict incr counts [lindex $entry 0]
  }
  puts "$tag: edits by kind: $counts"
}
