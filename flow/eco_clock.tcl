# ==============================================================================
# eco_clock.tcl  Clock-pin slew and late tree branches on the routed database
# ==============================================================================

# On the routed database of the wiring ECO (7_fix_routed.odb), with the
# functional mode's constraints and that database's extraction (extract.tcl)
# read for the slow, typical and fast corners, this stage makes two kinds of clock edit:
#
#   1. move: each tree buffer named in ECO_CLOCK_MOVE goes to the midpoint
#      between its input's driver and the centre of its sinks (load cells of
#      the tree builder, clkload*, aside; they follow the buffer). On run
#      p10w, clkbuf_7_127__f_core_root_regs stood 50 um south of the six
#      leaf buffers that it drives at the east edge of the SRAM band, whose
#      registers came about 16 ps after their neighbours'; among them is
#      g_bank[1].u_bank/r_row_b[88], sign-off's worst port register (52.9 ps
#      from the mean at SS, at most 44.4).
#   2. slew: on each clock net with a register or clock-gate clock pin over
#      ECO_CLOCK_SLEW ps, a clock buffer
#      (ECO_CLOCK_BUFFER) at the midpoint between the net's driver and the
#      centre of those pins takes them over, so that each half of the wire
#      carries about a quarter of its delay. The slew read is the largest
#      over the three corners (the slow one's), which lies above the typical
#      corner's that sign-off judges (on run p10w, 110.3 against 105.5 ps at
#      the worst pin), so the limit is met with room at the typical corner.
#
# An edited net has no extraction until the final stage, so the stage also
# estimates every net from placement before and after the edits and prints
# both readings: the difference, not the figure, is what it shows. The
# final report and sign-off read the result. The stage then removes the fill
# cells, legalizes with every other cell locked, places the fill again,
# connects the supplies and removes the wiring of every net that a new or
# moved cell touches; eco_complete.tcl routes those nets with every other
# wire kept. A list of the edits is written beside the database.

source [file join [file dirname [info script]] eco_place.tcl]

# The extraction is made in a session of its own (extract.tcl): extracted
# in this session, the parasitics were written into the database with it,
# and the detailed route of that database then read 2,874,677 violations a
# third of the way through its first pass, where run p10w's had 36.
eco_read_session
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

set slew_limit   $::env(ECO_CLOCK_SLEW)
set clock_buffer $::env(ECO_CLOCK_BUFFER)

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc db_inst {pin} {
  sta::sta_to_db_inst [get_cells -of_objects $pin]
}

proc worst {delay corner} {
  get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0] slack
}

# Register and clock-gate clock pins whose slew at any corner is over the
# limit, as {pin slew} pairs
proc slow_clock_pins {limit} {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    if {$slew > $limit} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return $found
}

proc clock_report {label} {
  puts "eco_clock: $label"
  foreach corner {slow typical fast} {
    set setup_ends [llength [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    set hold_ends  [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts [format "eco_clock:   %-7s setup %7.1f ps (%d endpoints below 0), hold %7.1f ps (%d endpoints below 0)" \
      $corner [worst max $corner] $setup_ends [worst min $corner] $hold_ends]
  }
}

# Arrival at the slow corner of the registers behind a clock net's sinks
proc watched_arrivals {pins} {
  set out {}
  foreach name $pins {
    lappend out [format "%s %.1f" $name [get_property [get_pins $name] arrival_max_rise]]
  }
  return $out
}

set before [eco_snapshot $block]

clock_report "extracted, before the edits"

# Decisions are taken on the extraction: the slow clock pins, and the sinks
# of the buffers to move.
set slow_pins [slow_clock_pins $slew_limit]
puts "eco_clock: [llength $slow_pins] clock pins over $slew_limit ps at some corner"
set over_by_net [dict create]
foreach entry $slow_pins {
  lassign $entry name slew
  set net [get_full_name [get_nets -of_objects [get_pins $name]]]
  dict lappend over_by_net $net $name
  puts [format "eco_clock:   %s %.1f ps on %s" $name $slew $net]
}

# A register clocked behind each moved buffer, whose arrival is watched
set watched {}
foreach name $::env(ECO_CLOCK_MOVE) {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    puts "eco_clock: buffer to move $name not found"
    exit 1
  }
  set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  foreach sink [get_pins -of_objects $out -filter "direction == input"] {
    set leaf [get_nets -quiet -of_objects [get_pins -quiet -of_objects [get_cells -of_objects $sink] -filter "direction == output"]]
    if {$leaf ne ""} {
      set regs [get_pins -of_objects $leaf -filter "direction == input"]
      if {[llength $regs]} {
        lappend watched [get_full_name [lindex $regs 0]]
      }
    }
  }
}

# The same reading from placement, before and after the edits
estimate_parasitics -placement
clock_report "placement estimate, before the edits"
set arrivals_before [watched_arrivals $watched]

set edits {}
set serial 0

# ------------------------------------------------------------------------------
# 1. Moves
# ------------------------------------------------------------------------------

foreach name $::env(ECO_CLOCK_MOVE) {
  set cell [get_cells $name]
  set inst [sta::sta_to_db_inst $cell]
  set in_pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  set driver [get_pins -of_objects [get_nets -of_objects $in_pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco_clock: $name: input not driven by one cell pin"
    exit 1
  }
  lassign [inst_centre [db_inst $driver]] dx dy
  set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set x 0
  set y 0
  set n 0
  set loads {}
  foreach sink [get_pins -of_objects $out -filter "direction == input"] {
    set sink_inst [db_inst $sink]
    if {[string match clkload* [$sink_inst getName]]} {
      lappend loads $sink_inst
      continue
    }
    lassign [inst_centre $sink_inst] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr n
  }
  if {!$n} {
    puts "eco_clock: $name drives no sink but load cells"
    exit 1
  }
  set nx [expr {int(($dx + $x / $n) / 2)}]
  set ny [expr {int(($dy + $y / $n) / 2)}]
  set from [$inst getLocation]
  $inst setLocation $nx $ny
  foreach load $loads {
    $load setLocation $nx $ny
  }
  lappend edits [list move $name [[$inst getMaster] getName] "from $from to $nx $ny, [llength $loads] load cells with it, $n sinks"]
  puts "eco_clock: move $name from $from to $nx $ny ($n sinks, [llength $loads] load cells with it)"
}

# ------------------------------------------------------------------------------
# 2. Clock-pin slew
# ------------------------------------------------------------------------------

dict for {net_name pins} $over_by_net {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco_clock: $net_name: not driven by one cell pin"
    exit 1
  }
  lassign [inst_centre [db_inst $driver]] dx dy
  set x 0
  set y 0
  foreach pin $pins {
    lassign [inst_centre [db_inst [get_pins $pin]]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set n [llength $pins]
  set buffer eco_clk_[incr serial]
  set inserted [insert_buffer -load_pins [get_pins $pins] -buffer_cell [lindex [get_lib_cells */$clock_buffer] 0] \
    -buffer_name $buffer -net_name ${buffer}_net]
  set inst [sta::sta_to_db_inst $inserted]
  if {$inst eq "NULL"} {
    puts "eco_clock: inserted cell not found"
    exit 1
  }
  $inst setLocation [expr {int(($dx + $x / $n) / 2)}] [expr {int(($dy + $y / $n) / 2)}]
  $inst setPlacementStatus PLACED
  lappend edits [list clock-slew $net_name [$inst getName] $clock_buffer "takes [join $pins {, }]"]
  puts "eco_clock: slew on $net_name: [$inst getName] ($clock_buffer) takes $n pins"
}

# ------------------------------------------------------------------------------
# Legalization and wiring removal
# ------------------------------------------------------------------------------

eco_legalize $block $before eco_clock
lassign [eco_touched_nets $block $before eco_clock] changed touched

estimate_parasitics -placement
clock_report "placement estimate, after the edits and legalization"
set arrivals_after [watched_arrivals $watched]
foreach a $arrivals_before b $arrivals_after {
  puts "eco_clock: watched register clock at SS, placement estimate: before [lindex $a 1] ps, after [lindex $b 1] ps ([lindex $a 0])"
}
set still [slow_clock_pins $slew_limit]
puts "eco_clock: placement estimate after the edits: [llength $still] clock pins over $slew_limit ps at some corner"

set destroyed [eco_remove_wiring $block $touched eco_clock]
puts "eco_clock: $changed cells new or moved; [dict size $touched] nets touched, $destroyed wires removed"
eco_write_edits $edits $::env(ECO_EDIT_LIST) eco_clock
write_db $::env(ECO_OUT_ODB)
