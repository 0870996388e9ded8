# ==============================================================================
# eco_complete.tcl  Route the ECO's signal nets that were left without wiring
# ==============================================================================

# On run p10's ECO, 18 nets that the functional repair session had made were
# left without guides by the incremental global route of eco_route.tcl, and
# so without wiring; why that route passed them over was not traced. This
# stage finds every such net, routes it globally and then in detail, with
# the rest of the wiring kept, and fails if any is still without wiring.
# With none, it writes the database unchanged. ECO_STEP grt makes the guides
# and writes them with the database, and ECO_STEP drt routes in detail in a
# session of its own: with the whole block's global route in memory beside
# the detailed router, the first attempt swapped 19 GB and took over 15
# minutes for half of a pass.

set_thread_count $::env(NUM_CORES)

read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]

proc signal_net {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Signal nets with two or more pins and no wiring
proc unwired_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[signal_net $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
      lappend found $net
    }
  }
  return $found
}

set nets [unwired_nets $block]
puts "eco: [llength $nets] signal nets without wiring"
foreach net $nets {
  puts "eco: without wiring: [$net getName], [llength [$net getGuides]] guides"
}

if {[llength $nets] && $::env(ECO_STEP) eq "grt"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock M5-M6
  # ECO_GRT_WHOLE=1 (the wiring ECO of eco_fix.tcl) skips the incremental
  # route: nets whose pins moved there keep the guides of their old shape,
  # which the incremental route might leave, and the whole block's route
  # replaces every guide.
  set whole [expr {[info exists ::env(ECO_GRT_WHOLE)] && $::env(ECO_GRT_WHOLE)}]
  if {!$whole} {
    global_route -start_incremental
    foreach net $nets {
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
    global_route -end_incremental -congestion_report_file $::env(ECO_REPORT_DIR)/eco_complete_congestion.rpt
  }

  # On run p10's ECO the incremental global route gave these nets no
  # guides in this session either, so the whole block is then routed
  # globally again. The detailed router keeps every existing wire and
  # routes only the nets without wiring.
  set unguided [llength [lmap net $nets {expr {[llength [$net getGuides]] ? [continue] : $net}}]]
  if {$whole} {
    puts "eco: global route of the whole block for [llength $nets] nets without wiring"
    global_route -allow_congestion -congestion_report_file $::env(ECO_REPORT_DIR)/eco_complete_congestion.rpt
  } elseif {$unguided} {
    puts "eco: $unguided nets without guides after the incremental global route; global route of the whole block"
    global_route -allow_congestion -congestion_report_file $::env(ECO_REPORT_DIR)/eco_complete_congestion.rpt
  }
  set unguided 0
  foreach net $nets {
    if {![llength [$net getGuides]]} {
      puts "eco: still no global route for [$net getName]"
      incr unguided
    }
  }
  if {$unguided} {
    puts "eco: $unguided nets without a global route"
    exit 1
  }
}

# On run p11s's wiring ECO the router stopped in its third pass with
# DRT-1231 on the scan input of a flop that no edit had touched, beside
# new hold buffers. On that error the wiring of every signal net on the
# named cell is removed as well, and the route starts again, at most
# ECO_ROUTE_RETRIES times.
proc cell_signal_nets {block inst_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[signal_net $net] && $net ni $found} {
      lappend found $net
    }
  }
  return $found
}

if {[llength $nets] && $::env(ECO_STEP) eq "drt"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set retries [expr {[info exists ::env(ECO_ROUTE_RETRIES)] ? $::env(ECO_ROUTE_RETRIES) : 3}]
  for {set attempt 0} {1} {incr attempt} {
    # The error's Tcl message holds only its code, so the log is read back.
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco_complete_drc.rpt -verbose 1 \
                         -droute_end_iter $::env(ECO_ROUTE_END_ITER)} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![regexp {DRT-1231} $message] || $attempt >= $retries} {
      error $message
    }
    if {![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
      error "eco: DRT-1231 without a pin name in the router's log"
    }
    set inst_name [string map {"\\" ""} [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    set removed 0
    foreach net [cell_signal_nets $block $inst_name] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    puts "eco: DRT-1231 at $pin_name (attempt [expr {$attempt + 1}]): wiring of $removed nets on $inst_name removed, route again"
  }
}

if {$::env(ECO_STEP) eq "grt"} {
  write_db $::env(ECO_OUT_ODB)
  exit 0
}
set left [llength [unwired_nets $block]]
puts "eco: $left signal nets without wiring after this stage"
write_db $::env(ECO_OUT_ODB)
if {$left > 0} {
  exit 1
}
