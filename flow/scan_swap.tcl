# ==============================================================================
# scan_swap.tcl  Replace plain flops by scan flops
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_net [$block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
  error "scan_swap: no scan_en net"
}

# DFFHQN and SDFH both have only QN, so the data polarity is unchanged. The
# masters differ in pins, so each flop is rebuilt under its own name and module.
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

  set name     [$inst getName]
  set module   [$inst getModule]
  set data     [[$inst findITerm D] getNet]
  set clock    [[$inst findITerm CLK] getNet]
  set output   [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name 0 $module]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }

  # Chains are stitched later; until then each scan input takes the flop's own data.
  [$scan findITerm SE] connect $scan_enable_net
  [$scan findITerm SI] connect $data
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH"

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left > 0} {
  error "scan_swap: $left flops have no scan twin"
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Repair buffers a net of 23,000 scan enables one sink at a time and took over
# 20 minutes on it, so the enable gets a two-level tree here, leaves grouped
# by module so that each leaf's flops are placed together.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set fanout 32

set loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    set module [[$iterm getInst] getModule]
    lappend loads [list [expr {$module eq "NULL" ? "" : [$module getName]}] [[$iterm getInst] getName] $iterm]
  }
}
set loads [lsort -index 1 [lsort -index 0 $loads]]

proc scan_enable_buffer {block master name input_net} {
  set net    [odb::dbNet_create $block "${name}_net"]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return $net
}

set branch_net NULL
set leaf_count 0
for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
  if {$leaf_count % $fanout == 0} {
    set branch_net [scan_enable_buffer $block $buffer_master \
      "scan_enable_branch_[expr {$leaf_count / $fanout}]" $scan_enable_net]
  }
  set leaf_net [scan_enable_buffer $block $buffer_master "scan_enable_leaf_$leaf_count" $branch_net]
  foreach load [lrange $loads $first [expr {$first + $fanout - 1}]] {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  incr leaf_count
}
puts "scan_swap: [llength $loads] scan enables under $leaf_count leaf buffers"

