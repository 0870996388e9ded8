# ==============================================================================
# scan_input_cone.tcl  Scan inputs reach only scan-flop SI pins
# ==============================================================================

# The functional mode cuts setup from scan_in[*]. That holds only while each
# scan input drives nothing but buffers and inverters on the way to SI pins
# of scan flops, which select D with scan_en low. Fails on any other cell,
# endpoint or port in the fanout, and on a scan input with no SI pin.
# Environment: CONE_NETLIST, CONE_LIBS, CONE_TOP.

foreach name {CONE_NETLIST CONE_LIBS CONE_TOP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan_input_cone: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CONE_NETLIST)]} {
  puts "scan_input_cone: no netlist at $::env(CONE_NETLIST)"
  exit 1
}

foreach lib $::env(CONE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CONE_NETLIST)
link_design $::env(CONE_TOP)

# ------------------------------------------------------------------------------
# Fanout of each scan input
# ------------------------------------------------------------------------------

set ports [get_ports -quiet {scan_in[*]}]
if {[llength $ports] == 0} {
  puts "scan_input_cone: no scan_in ports in $::env(CONE_TOP)"
  exit 1
}

set failures 0
set total_endpoints 0
foreach port $ports {
  set port_name [get_full_name $port]
  set endpoints 0
  set nets [get_nets -quiet $port_name]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    # A top-level net carries its port's name
    set other [get_ports -quiet [get_full_name $net]]
    if {[llength $other] > 0 && [get_full_name $other] ne $port_name} {
      puts "scan_input_cone: $port_name reaches port [get_full_name $other]"
      incr failures
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match SDF* $master] && [get_property $pin lib_pin_name] eq "SI"} {
        incr endpoints
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend nets {*}[get_nets -quiet -of_objects $output]
        }
      } else {
        puts "scan_input_cone: $port_name reaches [get_full_name $pin] ($master)"
        incr failures
      }
    }
  }
  if {[llength [dict keys $seen]] == 0} {
    puts "scan_input_cone: no net on $port_name"
    incr failures
  }
  if {$endpoints == 0} {
    puts "scan_input_cone: $port_name reaches no scan flop"
    incr failures
  }
  incr total_endpoints $endpoints
}

if {$failures > 0} {
  puts "scan_input_cone: FAIL, $failures findings"
  exit 1
}
puts "scan_input_cone: PASS, [llength $ports] scan inputs reach $total_endpoints SI pins through buffers and inverters only"
