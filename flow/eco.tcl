# Timing ECO on the routed design

set ::from final
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set top $::floorplan(top_signal_layer)
set_routing_layers -signal M2-$top -clock M4-$top

# Time the routed wires as sign-off does
# The SPEF comes from flow/extract.tcl on the final DEF. It is read for each
# corner, because one read for both left fast-corner hold apart from sign-off.
run_hook extracted_timing
foreach corner {slow fast} {
  read_spef -corner $corner $::build/final.spef
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# Record each cell's footprint and place, and each net's pins, before the edits
# The flavours of a cell share footprint and pins, so a threshold swap alone
# moves no cell and needs no new route.
proc footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  return $base
}
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap term [$net getITerms] {
      list [[$term getInst] getName] [[$term getMTerm] getName]
    }]]
  }
  return $pins
}

remove_fillers
set places_before [cell_places $block]
set pins_before [net_pins $block]

# Upsize the port buffers that drive long nets
# The scan_en buffer feeds the chains' output gates along the north edge,
# and sign-off read 0.43 ns of slew behind it where the repairs saw less.
global_route -start_incremental
set port_fanout 4
set strong_port_buffer BUFx6f_ASAP7_75t_R
foreach inst [$block getInsts] {
  if {![string match port_buffer_* [$inst getName]]} continue
  set out [$inst findITerm Y]
  if {[$out getNet] eq "NULL" || [llength [[$out getNet] getITerms]] <= $port_fanout} continue
  replace_cell [$inst getName] $strong_port_buffer
  puts "eco: [$inst getName] upsized to $strong_port_buffer"
}

# Repair slews, setup and hold
# The wires are extracted as sign-off reads them, so slews and loads are
# repaired to the limits themselves. The timer gives the nets of scan_en no
# slew while the constraints hold it at 0, where sign-off read up to 0.38 ns
# at SS (limit 0.32 ns), so the case is lifted for the slew repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::closure(setup_routed)
repair_timing -hold -hold_margin $::closure(hold_routed) -setup_margin $::closure(setup_routed)

# Give every switching port a buffer of its own
# The repairs split port nets and drive outputs from gates, and sign-off
# wants a buffer between each port and the logic. This runs after them so
# that nothing splits the nets again. An output counts as buffered when a
# buffer drives its net, even if the net has other loads.
proc buffer_ports {block prefix} {
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $::place(unbuffered_ports)} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set cells [$net getITerms]
    if {[llength $cells] == 0} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
      set driver [$net getFirstOutput]
      set first [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
      if {[string match BUF* $first]} continue
    } else {
      set first [[[[lindex $cells 0] getInst] getMaster] getName]
      if {[llength $cells] == 1 && [string match BUF* $first]} continue
    }
    insert_buffer -net [$net getName] -buffer_cell $::place(port_buffer) \
      -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_net_$count
    incr count
  }
  return $count
}
puts "eco: [buffer_ports $block eco_port] ports buffered"

# Pad the scan inputs for hold in shift mode
# The repairs time the functional mode alone, where the scan inputs have no
# hold budget, so each scan input gets a fixed delay of three buffers ahead
# of its first flop. A chain may begin on a flop behind a clock gate, which
# is clocked some 20 ps late, and with two buffers sign-off read 5.9 ps of
# hold there in shift mode.
set scan_delay_stages 3
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  for {set stage 0} {$stage < $scan_delay_stages} {incr stage} {
    insert_buffer -net [$net getName] -buffer_cell $::place(port_buffer) \
      -buffer_name eco_scan_delay -net_name eco_scan_delay_net
  }
}

# Repair the slews of the new buffers
# The port buffers are BUFx2 and come after the repairs, so any of them that
# drives a long wire is left over the slew limit. Repair once more, and buffer
# again any port whose net it has split. Their wires are only estimated, so
# this repair keeps the margins of the stages before routing.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::backend(slew_margin) -cap_margin $::backend(cap_margin)
set_case_analysis 0 [get_ports scan_en]
puts "eco: [buffer_ports $block eco_port_again] ports buffered after the last repair"

# Legalize new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places_before $name]} continue
  if {[lindex [dict get $places_before $name] 0] ne [footprint [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Remove the wires of every net whose pins changed or moved
set places_after [cell_places $block]
set moved {}
dict for {name spot} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $spot} {
    dict set moved $name 1
  }
}
set touched 0
dict for {name pins} [net_pins $block] {
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      if {[dict exists $moved [lindex $pin 0]]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} continue
  set net [$block findNet $name]
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: [dict size $moved] cells new or moved, $touched nets to route again"

# Route the touched nets
global_route -end_incremental
# Route above M1, since router wires across a V0 on a pin's M1 stub break V0.M1.AUX.3, which the router cannot see
detailed_route -output_drc $::build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top
check_antennas

# Fill and connect supplies
set fillers {}
foreach vt $::vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# Save the stage
# Its timing on extracted wires is reported by flow/report.tcl.
save_stage eco
write_verilog $::build/eco.v
