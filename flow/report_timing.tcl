# ==============================================================================
# report_timing.tcl  Placed timing by corner and worst paths by unit
# ==============================================================================

set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(SKINKOR_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Summary by corner
# ------------------------------------------------------------------------------

set limit [expr {[info exists ::env(PATH_LIMIT)] ? $::env(PATH_LIMIT) : 100000}]

# Worst slack and the sum over violating endpoints, one path per endpoint
proc slack_summary {corner delay limit} {
  set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner \
    -group_path_count 1 -sort_by_slack] 0] slack]
  set total 0.0
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count $limit \
    -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total [llength $paths]]
}

foreach corner {slow fast} {
  lassign [slack_summary $corner max $limit] setup_worst setup_total setup_count
  lassign [slack_summary $corner min $limit] hold_worst hold_total hold_count
  puts [format "%-5s setup WNS %8.1f ps TNS %11.1f ps (%d ends)  hold WNS %8.1f ps TNS %11.1f ps (%d ends)" \
    $corner $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
}

# ------------------------------------------------------------------------------
# Worst setup paths at the slow corner, by unit
# ------------------------------------------------------------------------------

# The unit is the first level of the instance name, or the port itself.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port"
  }
  return [regsub {\\} [lindex [split $name /] 0] {}]
}

set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $limit \
  -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set units {}
foreach path $paths {
  set start [unit_of [get_property $path startpoint]]
  set end   [unit_of [get_property $path endpoint]]
  set key   "$start -> $end"
  set slack [get_property $path slack]
  if {![dict exists $units $key]} {
    dict set units $key [list 0 0.0 $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  lassign [dict get $units $key] count total worst start_pin end_pin
  dict set units $key [list [incr count] [expr {$total + $slack}] $worst $start_pin $end_pin]
}

puts "\nViolating setup endpoints at the slow corner: [llength $paths] (at most $limit read)"
puts [format "%-44s %6s %10s %10s  %s" "start unit -> end unit" "ends" "worst ps" "TNS ps" "worst path"]
set rows {}
dict for {key value} $units {
  lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 3 $rows] {
  lassign $row key count total worst start_pin end_pin
  puts [format "%-44s %6d %10.1f %10.1f  %s -> %s" $key $count $worst $total $start_pin $end_pin]
}

# ------------------------------------------------------------------------------
# Worst paths in full
# ------------------------------------------------------------------------------

set count [expr {[info exists ::env(FULL_PATHS)] ? $::env(FULL_PATHS) : 3}]
report_checks -path_delay max -scenes slow -group_path_count $count -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 1 -digits 1
