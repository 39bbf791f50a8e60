# Routing

set ::from cts
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source scripts/clock_report.tcl
set_propagated_clock [all_clocks]
set rcx_rules $::platform/rcx_patterns.rules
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
repair_timing -setup
repair_timing -hold -hold_margin 10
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
save_stage route

# Time on extracted wires
# The database is saved first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $rcx_rules
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clocks_built $::build/clocks_route.txt

# Repair small misses on the routed design
# Only a miss within 5 % of the period is taken on here. A larger one goes
# back to placement, since each round reroutes the whole block.
with_output_to_variable text {report_worst_slack -max -digits 3}
scan [lindex [split [string trim $text] \n] end] "worst slack max %f" setup
with_output_to_variable text {report_worst_slack -min -digits 3}
scan [lindex [split [string trim $text] \n] end] "worst slack min %f" hold
set reach [expr {-0.05 * [get_property [get_clocks clk] period]}]
puts [format "route: setup %.1f ps, hold %.1f ps, repaired here above %.1f ps" $setup $hold $reach]
if {($setup < 0 || $hold < 0) && $setup > $reach} {
  run_hook route_repair
  save_stage route
}
