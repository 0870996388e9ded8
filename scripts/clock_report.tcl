# ==============================================================================
# clock_report.tcl  Clock arrivals of core_clk and half_clk against targets
# ==============================================================================

# One corner a session, since loading several mixes their clock latencies.
# Environment: CLOCK_ODB, CLOCK_CORNER (SS, TT or FF), CLOCK_LIBS, SKINKOR_SDC,
# PLATFORM_DIR, and CLOCK_SPEF when the database is routed.

foreach name {CLOCK_ODB CLOCK_CORNER CLOCK_LIBS SKINKOR_SDC PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_report: $name is not set"
    exit 1
  }
}

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SKINKOR_SDC)

# The constraints run at the top level, so names are set after them.
set block  [ord::get_db_block]
set corner $::env(CLOCK_CORNER)

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Register arrivals
# ------------------------------------------------------------------------------

# Late rising arrival at each register clock pin, derates included
set all_arrivals {}
set failed 0
foreach clock {core_clk half_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    puts "clock_report: the constraints define no clock $clock"
    exit 1
  }
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      puts "clock_report: no clock arrival at [get_full_name $pin]"
      set failed 1
      continue
    }
    lappend arrivals $arrival
    set register [[sta::sta_to_db_inst [$pin instance]] getName]
    set clock_of($register)   $clock
    set arrival_of($register) $arrival
  }
  if {[llength $arrivals] == 0} {
    puts "clock_report: $clock reaches no register"
    exit 1
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set mean($clock) [expr {$sum / [llength $arrivals]}]
  set sorted [lsort -real $arrivals]
  set low  [lindex $sorted 0]
  set high [lindex $sorted end]
  puts [format "%-3s %-9s registers %6d  mean %7.1f ps  min %7.1f  max %7.1f  skew %6.1f ps" \
    $corner $clock [llength $arrivals] $mean($clock) $low $high [expr {$high - $low}]]
  lappend all_arrivals {*}$arrivals
}

set sorted [lsort -real $all_arrivals]
set skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
puts [format "%-3s both      skew %6.1f ps (parasitics %s)" $corner $skew $parasitics]

# ------------------------------------------------------------------------------
# Port flops
# ------------------------------------------------------------------------------

# A port flop takes its D pin from a stream or result input, or drives a
# stream or result output, through buffers, inverters and delay cells only.
# Flops behind logic are not port flops.
proc port_flops {patterns direction} {
  global block clock_of
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  array set seen {}
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    foreach iterm [$net getITerms] {
      if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB[1-4]xp67)} [[$inst getMaster] getName]]} {
        foreach next [$inst getITerms] {
          if {[$next getNet] ne "NULL" && ($direction eq "input" ? [$next isOutputSignal] : [$next isInputSignal])} {
            lappend nets [$next getNet]
          }
        }
      } elseif {[info exists clock_of([$inst getName])] && ($direction eq "output" || [[$iterm getMTerm] getName] eq "D")} {
        lappend found [$inst getName]
      }
    }
  }
  return [lsort -unique $found]
}

set input_flops  [port_flops {rx_in_* tx_in_* result_ready} input]
set output_flops [port_flops {rx_out_* tx_out_* result_data* result_valid} output]
foreach {direction flops} [list input $input_flops output $output_flops] {
  if {[llength $flops] == 0} {
    puts "clock_report: the stream and result ports reach no $direction port flop"
    set failed 1
  }
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Targets are judged at SS, the corner of the insertion target, and other
# corners print the port flop offsets without a verdict. Figures are judged
# as printed, to 0.1 ps, so that a flop at the mean does not miss by a
# rounding error.
set judged [expr {$corner eq "SS"}]
set missed 0
set compared 0

proc verdict {name figure target met {detail ""}} {
  global corner judged missed compared
  if {!$judged} {
    puts [format "%-3s %-34s %s" $corner $name $figure]
    return
  }
  incr compared
  if {!$met} {
    incr missed
  }
  puts [string trimright [format "%-3s %-34s %-18s %-22s %s  %s" $corner $name $figure $target \
    [expr {$met ? "PASS" : "MISS"}] $detail]]
}

if {$judged} {
  foreach clock {core_clk half_clk} {
    set figure [expr {round(10.0 * $mean($clock)) / 10.0}]
    verdict "$clock mean arrival" [format "%.1f ps" $figure] "350 within 20 ps" [expr {abs($figure - 350.0) <= 20.0}]
  }
  set figure [expr {round(10.0 * $skew) / 10.0}]
  verdict "skew over core_clk and half_clk" [format "%.1f ps" $figure] "at most 80 ps" [expr {$figure <= 80.0}]
}

# Input flops are clocked 0 to 30 ps before their clock's mean and output
# flops 0 to 30 ps after it.
foreach clock {core_clk half_clk} {
  foreach {direction side flops} [list input before $input_flops output after $output_flops] {
    set offsets {}
    set outside 0
    set worst ""
    set worst_excess 0.0
    foreach flop $flops {
      if {$clock_of($flop) ne $clock} {
        continue
      }
      set offset [expr {$arrival_of($flop) - $mean($clock)}]
      if {$direction eq "input"} {
        set offset [expr {-$offset}]
      }
      set offset [expr {round(10.0 * $offset) / 10.0}]
      lappend offsets $offset
      set excess [expr {max(-$offset, $offset - 30.0)}]
      if {$excess > 0.0} {
        incr outside
        if {$excess > $worst_excess} {
          set worst_excess $excess
          set worst [format "%s %.1f ps" $flop $offset]
        }
      }
    }
    if {[llength $offsets] == 0} {
      continue
    }
    set sorted [lsort -real $offsets]
    verdict "$clock $direction flops $side mean" \
      [format "%.1f to %.1f ps" [lindex $sorted 0] [lindex $sorted end]] "0 to 30 ps" [expr {$outside == 0}] \
      "$outside of [llength $offsets] outside[expr {$outside ? ", worst $worst" : ""}]"
  }
}

if {$judged} {
  puts [format "%-3s clock targets: %d of %d missed" $corner $missed $compared]
}
exit [expr {$failed || $missed}]
