# ==============================================================================
# clock_roots.tcl  Root nets of a clock below its mux
# ==============================================================================

# The tree builder may clone a clock mux's output gate near a far group of
# sinks; the clone drives a net named clonenet_N_ROOT. Root padding then
# goes on every copy of the root, so that all of the clock's registers see
# it. Returns the names of ROOT and of its clones' nets.
proc ::clock_roots {root_name} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {$name eq $root_name || [regexp "^clonenet_\[0-9\]+_${root_name}\$" $name]} {
      lappend names $name
    }
  }
  if {[lsearch -exact $names $root_name] < 0} {
    error "clock_roots: no net $root_name"
  }
  return [lsort $names]
}
