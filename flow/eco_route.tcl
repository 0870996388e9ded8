# ==============================================================================
# eco_route.tcl  Legalize and route the timing repair's changes
# ==============================================================================

set_thread_count $::env(NUM_CORES)

read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Snapshot from before the repair
# ------------------------------------------------------------------------------

set before_inst [dict create]
set before_net [dict create]
set snapshot [open $::env(ECO_SNAPSHOT)]
while {[gets $snapshot line] >= 0} {
  if {[lindex $line 0] eq "inst"} {
    dict set before_inst [lindex $line 1] [lrange $line 2 end]
  } elseif {[lindex $line 0] eq "net"} {
    dict set before_net [lindex $line 1] [lindex $line 2]
  } else {
    puts "eco: unparsed snapshot line: $line"
    exit 1
  }
}
close $snapshot
puts "eco: snapshot of [dict size $before_inst] instances and [dict size $before_net] nets"

proc inst_record {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $pins
}

proc signal_net {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M5-M6
global_route -start_incremental

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Only new and resized cells move: the rest are held in place through the
# legalization and set back to PLACED afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_inst $name] && [lindex [dict get $before_inst $name] 0] eq [[$inst getMaster] getName]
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
check_placement -verbose

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

set changed_insts 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_inst $name] && [dict get $before_inst $name] eq [inst_record $inst]} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    if {[signal_net [$iterm getNet]]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}

# Wires of the touched nets are removed. A pin of each is disconnected and
# connected again, so that the incremental global route sees the net as
# changed even where the change was made in an earlier session.
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco: $changed_insts instances new, resized or moved; [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $::env(ECO_REPORT_DIR)/eco_congestion.rpt

# Every other signal wire is removed as well, and the detailed router routes
# the whole block again from the global route's guides. Routing only the
# touched nets stopped three times on run p10's ECO with DRT-1231 in the
# router's third pass, each time at a different untouched pin. The router
# gives that message where a worker finds a pin through the end of an
# existing wire but none of the pin's access points inside its box; why those
# old connections lay off this session's access points was not traced. With
# no old wire left, every pin is reached from this session's access points.
set rewired 0
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: $rewired further signal wires removed; the whole block is routed again from its guides"

# ------------------------------------------------------------------------------
# Route, fill and save
# ------------------------------------------------------------------------------

detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set unrouted 0
foreach net [$block getNets] {
  if {[signal_net $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: $unrouted signal nets without wiring after the route"

write_db $::env(ECO_OUT_ODB)
if {$unrouted > 0} {
  puts "eco: unrouted nets remain"
  exit 1
}
