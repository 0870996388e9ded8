# ==============================================================================
# pre_grt.tcl  Global-route reserve, clock layers and repair after routing
# ==============================================================================

# Global routing reserves less than the placer saw (fastroute.tcl): with
# 30% on M2 and 25% on M3, run p7's global route on a placement like run
# p6's was still removing overflow after 15 extra iterations. Run p6
# routed globally with 12% everywhere and then left its detailed-route
# violations on M2 to M4, so those layers keep a larger reserve than the
# rest.
set_global_routing_layer_adjustment M2 0.22
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.12
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The tree was built for M5 wire resistance, and M5 and M6 carry less
# signal demand than M2 to M4. Pins below are reached by via stacks.
set_routing_layers -clock M5-M6

# The tree builder gives its upper nets a non-default rule (double
# spacing). With the power grid of commit 9ab76ff, whose M6 straps and
# M5-to-M8 stacks stand every 10.574 um, the global router could not place
# those nets on M6: in run p10 they held 592 of the 942 overflowing gcells
# after five extra iterations, each over by about 180, and 4,742 of
# overflow were left after ten. The same tree database routed with the
# rules taken off (153 nets) was down to 2 after ten. The clock nets keep
# their layers and are routed at the default width and spacing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "pre_grt: non-default rule taken off $ndr_nets clock nets"

# ------------------------------------------------------------------------------
# Repair after global routing
# ------------------------------------------------------------------------------

# test_mode is held by case analysis in both modes, and the resizer leaves a
# constant net alone: on run p6 it reached the ten reset synchronizers and
# four clock muxes across the die unbuffered, with 0.669 ns of slew at SS
# against a limit of 0.32. Design repair runs with the case analysis lifted,
# which buffered that net in a trial on run p6's tree database (84 to 90 ps
# at the synchronizers), and puts it back.
proc ::repair_design_helper {} {
  unset_case_analysis [get_ports test_mode]
  repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports test_mode]
}

# The clock trees' root padding is read first (clock_trim.tcl). Setup and
# hold are then repaired in turn, and hold repair stops at a cap of new
# buffers to bound its run time. At 1% of the instances the cap ended run
# p12's repair at -50.8 ps with 3,562 endpoints below the margin, and run
# p11's route then needed 1,532 more hold buffers in the wiring ECO, whose
# route of the new nets stopped on a pin without access. At 3% the buffers
# go in before the detailed route wires them with the rest; hold cells
# then stay under 3% of standard-cell area against a budget of 10%.
proc ::repair_timing_helper {args} {
  source $::env(SKINKOR_FLOW_DIR)/clock_trim.tcl
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  # Reaching the cap is an error (RSZ-0060) that would end the stage.
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 3 -verbose} message]} {
    puts "pre_grt: hold repair stopped: $message"
  }
}
