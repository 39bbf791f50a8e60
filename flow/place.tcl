# Placement

set ::from lanes
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal M2-$::floorplan(top_signal_layer) -clock M4-$::floorplan(top_signal_layer)
set_global_routing_layer_adjustment M2-$::floorplan(top_signal_layer) $::place(layer_adjustment)

# Spread the cells around the fixed lane registers
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::place(density)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
write_def $::build/global_place.def

# Bind the lane registers to their slices' fences
set block [ord::get_db_block]
set groups [dict create]
foreach region [$block getRegions] {
  if {[regexp {^lane_slice_([0-9]+)$} [$region getName] -> lane]} {
    dict set groups $lane [odb::dbGroup_create $region lane_registers_$lane]
  }
}
set fenced 0
foreach inst [$block getInsts] {
  if {![regexp $::lanes(register_master) [[$inst getMaster] getName]]} continue
  if {![regexp $::lanes(register_pattern) [string map {\\ ""} [$inst getName]] -> lane]} continue
  [dict get $groups $lane] addInst $inst
  incr fenced
}
puts "place: $fenced lane registers fenced in [dict size $groups] slices"

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer every switching input
# Sign-off wants a buffer between a switching input and the logic, a scan
# flop's input mux included. The ports carry delays and drivers, so the
# repair steps leave them unbuffered. The buffer also gives the hold repair
# a place outside the packed input columns of the lanes.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $::place(unbuffered_ports)} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  insert_buffer -net [$net getName] -buffer_cell $::place(port_buffer) \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  incr port_buffers
}
puts "place: $port_buffers input ports buffered"

# Repair slews, loads and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on the legal placement
# Hold waits for the clock tree, since the clocks are still ideal here.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::closure(setup_estimate)
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

save_stage place
