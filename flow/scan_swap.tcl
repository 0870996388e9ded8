# ==============================================================================
# scan_swap.tcl  Replace plain flops by scan flops
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# DFFHQN and SDFH both have only QN, so the data polarity is unchanged.
set scan_enable_net [$block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
  error "scan_swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive} in flavour $flavour"
  }
  set data_net [[$inst findITerm D] getNet]
  $inst swapMaster $scan_master

  # Chains are stitched later; until then each scan input takes the flop's own data.
  [$inst findITerm SE] connect $scan_enable_net
  [$inst findITerm SI] connect $data_net
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH"
