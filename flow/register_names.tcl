# ==============================================================================
# register_names.tcl  RTL names for flops of packed register arrays
# ==============================================================================

read_db $::env(IN_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cone tracing
# ------------------------------------------------------------------------------

# Sequential cells, macros and ports found through combinational logic from
# a flop's D pin, or from its output to the D pins that it reaches. Scan
# inputs are left out, so the stitched chains do not join the cones.
proc cone {inst side} {
  if {$side eq "fanin"} {
    set nets [list [[$inst findITerm D] getNet]]
  } else {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  array set seen {}
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$side eq "fanin" && ![$iterm isOutputSignal]} {
        continue
      }
      if {$side eq "fanout" && ![$iterm isInputSignal]} {
        continue
      }
      if {[[$other getMaster] isSequential]} {
        if {$side eq "fanin" || [[$iterm getMTerm] getName] eq "D"} {
          lappend found [$other getName]
        }
        continue
      }
      foreach next [$other getITerms] {
        if {($side eq "fanin" && [$next isInputSignal]) || ($side eq "fanout" && [$next isOutputSignal])} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Lanes of the key registers in a cone, and the cone with each key bit
# reduced to its offset in the lane. A stride of 0 takes the lane from the
# first index of a two-index name.
proc lanes_and_signature {sources keys} {
  global new_name
  set lanes {}
  set signature {}
  foreach source $sources {
    if {[info exists new_name($source)]} {
      set source $new_name($source)
    }
    set source [regsub {\$.*$} [string map {\\ {}} $source] {}]
    set keyed 0
    foreach {key stride} $keys {
      if {$stride == 0 && [regexp [format {^%s\[(\d+)\](\[\d+\])$} $key] $source -> lane rest]} {
        lappend lanes $lane
        lappend signature $key$rest
        set keyed 1
      } elseif {$stride > 0 && [regexp [format {^%s\[(\d+)\]$} $key] $source -> bit]} {
        lappend lanes [expr {$bit / $stride}]
        lappend signature "$key [expr {$bit % $stride}]"
        set keyed 1
      }
    }
    if {!$keyed} {
      lappend signature $source
    }
  }
  return [list [lsort -unique -integer $lanes] [lsort -unique $signature]]
}

# Flops of one array, as {instance row column suffix}
proc array_flops {array} {
  global block
  set pattern [format {^%s\[(\d+)\]\[(\d+)\](\$.*)$} $array]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> row column suffix]} {
      lappend flops [list $inst $row $column $suffix]
    }
  }
  return $flops
}

proc rtl_name {array word bit suffix} {
  return [format {%s\[%d\]\[%d\]%s} $array $word $bit $suffix]
}

array set new_name {}
array set signature_of {}
set problems {}

# ------------------------------------------------------------------------------
# Arrays packed into wide rows
# ------------------------------------------------------------------------------

# Yosys joins the lanes' write ports into wide ports (memory_share) and then
# folds the words into fewer, wider rows (opt_mem_widen), so memory_map names
# the flops ARRAY[row][width*j+bit] for RTL word words*row+j. Each flop must
# reach the key registers of exactly that lane, and its cone must match that
# of the same bit in the first word, which keeps its name.
#
# Bit 1 of tx_index is 1 in every lane once out of reset, and opt_merge kept
# one flop for lanes 4 to 7. The merged flop reaches all four lanes.
set packed {
  u_rx_extractor/raw_payload  4 80 640 fanin  {u_rx_extractor/in_block 66 u_timestamp/rx_stamp 48}
  u_rx_extractor/raw_kind     4  2  16 fanin  {u_rx_extractor/in_block 66}
  u_tx_inserter/match_entry   4  4  32 fanin  {u_tx_inserter/input_path 10}
  u_tx_inserter/match_message 4  2  16 fanin  {u_tx_inserter/input_path 10}
  u_tx_inserter/build_entry   2  4  32 fanin  {u_tx_inserter/match_entry 0}
  u_timestamp/rx_index        4  2  16 fanout {u_timestamp/rx_stamp 48}
  u_timestamp/tx_index        4  2  13 fanout {u_timestamp/tx_stamp 48}
}

foreach {array words width count side keys} $packed {
  set flops [array_flops $array]
  if {[llength $flops] != $count} {
    lappend problems "$array has [llength $flops] flops, not $count"
    continue
  }
  array unset present
  foreach flop $flops {
    lassign $flop inst row column suffix
    set present([expr {$words * $row + $column / $width}],[expr {$column % $width}]) 1
  }
  foreach flop $flops {
    lassign $flop inst row column suffix
    set word [expr {$words * $row + $column / $width}]
    set bit  [expr {$column % $width}]
    if {$column >= $words * $width} {
      lappend problems "[$inst getName] lies outside a row of $words words of $width bits"
      continue
    }
    lassign [lanes_and_signature [cone $inst $side] $keys] lanes signature
    set merged {}
    foreach lane $lanes {
      if {$lane != $word} {
        lappend merged $lane
      }
    }
    if {[lsearch -exact $lanes $word] < 0} {
      lappend problems "[$inst getName] reaches lanes {$lanes}, not lane $word"
      continue
    }
    foreach lane $merged {
      if {$side ne "fanout" || [info exists present($lane,$bit)]} {
        lappend problems "[$inst getName] reaches lanes {$lanes}, not lane $word alone"
      }
    }
    set new_name([$inst getName]) [rtl_name $array $word $bit $suffix]
    if {[llength $merged] == 0} {
      set signature_of($array,$word,$bit) $signature
    }
  }
  foreach entry [array names signature_of "$array,*"] {
    lassign [split $entry ,] - word bit
    if {[info exists signature_of($array,0,$bit)] && $signature_of($entry) ne $signature_of($array,0,$bit)} {
      lappend problems "$array word $word bit $bit has a cone unlike that of word 0"
    }
  }
}

# ------------------------------------------------------------------------------
# Counter increments
# ------------------------------------------------------------------------------

# opt_mem_widen folds the twelve increments into one row, which memory_map
# makes one wide register. opt_dff then drops its constant bits and the rest
# are numbered afresh, so a flop's counter is the one that it reaches and its
# bit is its rank among that counter's columns. The widths are those of the
# increments that are not constant with two banks.
set widths {0 4 1 4 4 3 5 5 6 2 7 2 8 1 10 4 11 4}
set flops [lsort -integer -index 2 [array_flops u_ring_node/increment]]
array unset rank
foreach flop $flops {
  lassign $flop inst row column suffix
  lassign [lanes_and_signature [cone $inst fanout] {u_ring_node/counter 0}] lanes
  if {$row != 0 || [llength $lanes] != 1 || ![dict exists $widths $lanes]} {
    lappend problems "[$inst getName] reaches counters {$lanes}"
    continue
  }
  set bit [expr {[info exists rank($lanes)] ? $rank($lanes) : 0}]
  set rank($lanes) [expr {$bit + 1}]
  set new_name([$inst getName]) [rtl_name u_ring_node/increment $lanes $bit $suffix]
}
dict for {counter width} $widths {
  if {![info exists rank($counter)] || $rank($counter) != $width} {
    lappend problems "increment of counter $counter has [expr {[info exists rank($counter)] ? $rank($counter) : 0}] flops, not $width"
  }
}

# ------------------------------------------------------------------------------
# Checks before renaming
# ------------------------------------------------------------------------------

# A flop that goes by its output net would keep its old name, so every
# output net must carry a generated name.
foreach old [array names new_name] {
  set inst [$block findInst $old]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ![regexp {(^|/)(_\d+_|net\d+)$} [[$iterm getNet] getName]]} {
      lappend problems "$old drives the named net [[$iterm getNet] getName]"
    }
  }
}

array set target {}
foreach old [array names new_name] {
  set new $new_name($old)
  if {[info exists target($new)]} {
    lappend problems "$old and $target($new) both map to $new"
  }
  set target($new) $old
  if {[$block findInst $new] ne "NULL" && ![info exists new_name($new)]} {
    lappend problems "$new already names another instance"
  }
}

if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 19] {
    puts "register_names: $problem"
  }
  error "register_names: [llength $problems] problems, database not written"
}

# ------------------------------------------------------------------------------
# Renaming
# ------------------------------------------------------------------------------

# Some new names are old names of other flops of the same array, so every
# flop takes a temporary name first.
set renamed [lsort [array names new_name]]
foreach old $renamed {
  if {![[$block findInst $old] rename "register_names_[incr temporary]"]} {
    error "register_names: register_names_$temporary is taken"
  }
}
set temporary 0
foreach old $renamed {
  if {![[$block findInst "register_names_[incr temporary]"] rename $new_name($old)]} {
    error "register_names: $new_name($old) could not be given"
  }
}

set changed 0
set listing [open $::env(NAME_LISTING) w]
foreach old $renamed {
  if {$old ne $new_name($old)} {
    puts $listing "$old $new_name($old)"
    incr changed
  }
}
close $listing
puts "register_names: [llength $renamed] flops of packed arrays checked, $changed renamed"

write_db $::env(OUT_ODB)
