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

# The wires at SRAM C's pins that broke M4 spacing on run p10 are routed
# again too.
foreach net [$block getNets] {
  if {[regexp {u_scheduler/sram_rdata\\?\[32\\?\]$} [$net getName]]} {
    dict set touched [$net getName] 1
    puts "eco: routed again for M4 spacing: [$net getName]"
  }
}

# The router stopped with DRT-1231 (a pin without access point) at these
# untouched pins in two attempts on run p10's ECO, so their nets are
# routed again as well.
foreach pin_name {
  {u_timestamp/sample_sec\[27\]$_SDFFE_PP0P_/SE}
  {u_rx_extractor/raw_payload\[3\]\[9\]$_DFF_P_/SE}
  {u_tx_inserter/match_block\[127\]$_DFF_P_/D}
  {u_tx_inserter/build_block\[446\]$_DFF_P_/SE}
} {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "eco: no pin $pin_name"
    exit 1
  }
  dict set touched [[$iterm getNet] getName] 1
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
