# ==============================================================================
# skinkor_oam_scan.sdc  Scan port budgets for both modes
# ==============================================================================

# Expects mode and outside from skinkor_oam.sdc

# In the functional mode the scan ports count from core_clk, whose flops
# start most chains.
if {$mode eq "func"} {
  set scan_reference core_clk
  set scan_budget [expr {0.4 * 888.9}]
} else {
  set scan_reference scan_clk
  set scan_budget [expr {0.4 * 10000.0}]
}

set scan_inputs  [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]

# The clock of each register instance, for the given clocks:
# {instance clock}.
proc scan_register_clocks {clocks} {
  set found {}
  foreach clock $clocks {
    dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
      dict lappend found [get_full_name [get_cells -of_objects $pin]] $clock
    }
  }
  return $found
}

# The clock of the registers that a scan input reaches, if they all have
# the same one clock, else the empty string. The walk follows the port's
# net, which bears its name, through buffers and inverters (hold buffers)
# to the first registers.
proc scan_input_clock {port register_clocks} {
  set found {}
  set nets [get_nets -quiet [get_full_name $port]]
  if {![llength $nets]} {
    return ""
  }
  for {set depth 0} {[llength $nets] && $depth < 64} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set instance [get_full_name $cell]
        if {[dict exists $register_clocks $instance]} {
          foreach clock [dict get $register_clocks $instance] {
            if {$clock ni $found} {
              lappend found $clock
            }
          }
          continue
        }
        set outputs [get_pins -of_objects $cell -filter "direction==output"]
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        if {[llength $outputs] != 1 || [llength $inputs] != 1} {
          return ""
        }
        lappend next {*}[get_nets -of_objects $outputs]
      }
    }
    set nets $next
  }
  if {[llength $nets]} {
    return ""
  }
  expr {[llength $found] == 1 ? [lindex $found 0] : ""}
}

# In the functional mode scan_en is held low, so a scan input reaches only
# the scan input of its chain's first register, which no register selects.
# Where that register is clocked by tod_clk or ring_clk, the port counts
# from that clock's mean arrival with the budget of that clock (40% of its
# period, as for every port budget), so that a port that
# carries no functional data makes no crossing from core_clk; the
# crossing's bound of one core_clk cycle with -ignore_clock_latency had
# kept the core_clk reference flop's latency in the arrival but none at the
# capture flop. The other scan inputs, and every one before the chains are
# stitched or the tree is built, count from core_clk.
set by_head_clock [expr {$mode eq "func" && [info exists ::clock_tree_built] && $::clock_tree_built}]
if {$by_head_clock} {
  set register_clocks [scan_register_clocks {core_clk half_clk tod_clk ring_clk}]
}
set scan_ports_by_reference [dict create $scan_reference {}]
foreach port [get_ports {scan_in[*]}] {
  set reference $scan_reference
  if {$by_head_clock} {
    set head_clock [scan_input_clock $port $register_clocks]
    if {$head_clock in {tod_clk ring_clk}} {
      set reference $head_clock
    }
  }
  dict lappend scan_ports_by_reference $reference [get_full_name $port]
}
dict lappend scan_ports_by_reference $scan_reference scan_en
dict for {reference names} $scan_ports_by_reference {
  if {![llength $names]} {
    continue
  }
  set budget [dict get [dict create $scan_reference $scan_budget \
    tod_clk [expr {0.4 * $tod_period}] ring_clk [expr {0.4 * $ring_period}]] $reference]
  set outside [at_mean_arrival $reference]
  set_input_delay {*}$outside -max $budget [get_ports $names]
  set_input_delay {*}$outside -min 0            [get_ports $names]
}

set outside [at_mean_arrival $scan_reference]
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0            $scan_outputs

# In shift, scan_clk drives all four trees, and the scan inputs count from
# its mean register arrival, which core_clk's flops set. The functional
# flow times tod_clk and ring_clk apart from core_clk, so it saw no hold
# path from the scan inputs into those trees, and run p6's sign-off found
# shift hold misses there (-90.8 ps at SS, from scan_in[7] to a ring_clk
# flop's scan input). In the flow only, the scan inputs also count from the
# mean arrival of those two clocks, so that hold repair covers their scan
# inputs and scan enables; clock_trim.tcl brings the trees to core_clk's
# mean, which makes the two references meet.
# These references serve hold into their own trees only: setup from them,
# and hold into the other clocks, whose edges they bear no relation to, are
# cut.
if {!$signoff_session && $mode eq "func"} {
  foreach clock {tod_clk ring_clk} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -add_delay -max $scan_budget $scan_inputs
    set_input_delay {*}$outside -add_delay -min 0            $scan_inputs
    set others [lsearch -all -inline -not -exact {core_clk half_clk tod_clk ring_clk scan_clk} $clock]
    set_false_path -setup -from [get_clocks $clock] -through $scan_inputs
    set_false_path -hold  -from [get_clocks $clock] -through $scan_inputs -to [get_clocks $others]
  }
}
