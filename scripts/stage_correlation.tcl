# Worst slack of one layout as each stage reads it

# Time the final layout (ICAL_STAGE, final by default) with the wire models
# of the stages before routing and with the open extractor's SPEF, under
# the flow's timing set-up and under release 1.0.1's (the platform's wire
# values and the sign-off aim of the release_aim hook). The platform rows
# take the platform's wire values without the aim, so that the two changes
# show apart. Each row gives the worst setup slack, at the slow corner, and
# hold slack, at the fast one.
set ::from [expr {[info exists ::env(ICAL_STAGE)] ? $::env(ICAL_STAGE) : "final"}]
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set top $::floorplan(top_signal_layer)
set_routing_layers -signal M2-$top -clock M4-$top
set spef $::build/$::from.spef
if {![file exists $spef]} {
  error "stage_correlation: no $spef"
}

proc worst {side corner} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "stage_correlation: no $side path at the $corner corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc row {wires setup} {
  puts [format "stage_correlation: %-16s %-12s setup %8.1f ps  hold %8.1f ps" \
    $wires $setup [worst max slow] [worst min fast]]
}

proc both_setups {wires} {
  run_hook signoff_aim
  source flow/wire_rc.tcl
  set_wire_rc -clock -layer $::place(clock_wire_layer)
  if {$wires eq "placement"} { estimate_parasitics -placement }
  if {$wires eq "global_route"} { estimate_parasitics -global_routing }
  row $wires flow
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::place(clock_wire_layer)
  if {$wires eq "placement"} { estimate_parasitics -placement }
  if {$wires eq "global_route"} { estimate_parasitics -global_routing }
  row $wires platform
  run_hook release_aim
  if {$wires eq "placement"} { estimate_parasitics -placement }
  if {$wires eq "global_route"} { estimate_parasitics -global_routing }
  row $wires release
}

both_setups placement
global_route -allow_congestion
both_setups global_route

# The extracted wires, timed as the routed stages time them
run_hook extracted_timing
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
row spef flow
run_hook release_aim
row spef release
