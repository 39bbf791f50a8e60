# Routing

set ::from cts
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set top $::floorplan(top_signal_layer)

# Route globally below M8, which the chip's grid owns
set_routing_layers -signal M2-$top -clock M4-$top
set_global_routing_layer_adjustment M2-$top $::place(layer_adjustment)
global_route -congestion_report_file $::build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

# Repair on the global routes and update them
global_route -start_incremental
repair_design -slew_margin $::backend(slew_margin) -cap_margin $::backend(cap_margin)
repair_timing -setup -setup_margin $::closure(setup_estimate)
repair_timing -hold -hold_margin $::closure(hold_estimate) -setup_margin $::closure(setup_estimate)

# Give the slack left for power
# The swaps keep the pins and footprints, so they need no placement. On the
# global routes the timer reads setup some 6 to 16 ps below the extracted
# wires, and the ECO repairs what the detailed routes take back.
source [file join [file dirname [info script]] vt_recovery.tcl]
vt_recovery $::closure(setup_recovery) $::closure(hold_estimate) $::closure(slew_recovery)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::build/congestion_repaired.rpt
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

# Repair antennas on the global routes
# The kit has no diode cell, so any repair is by metal bridges.
set antennas [check_antennas]
if {[string is integer -strict $antennas] && $antennas > 0} {
  repair_antennas -jumper_only -ratio_margin 10
}

# Route in detail
# Route above M1, since router wires across a V0 on a pin's M1 stub break V0.M1.AUX.3, which the router cannot see
detailed_route -output_drc $::build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top
check_antennas

# Save the stage
# Routed timing is read on the final stage's extraction, and repaired by
# the ECO on the same parasitics.
save_stage route
