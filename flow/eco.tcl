# Timing ECO on the routed design

set ::from final
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source scripts/clock_report.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set top $::floorplan(top_signal_layer)
set_routing_layers -signal M2-$top -clock M4-$top

# Read sign-off's parasitics where a run left them, else extract
# ICAL_SIGNOFF names the sign-off run's output folder.
set signoff_dir [expr {[info exists ::env(ICAL_SIGNOFF)] ? $::env(ICAL_SIGNOFF) : "$::build/signoff"}]
set spef_read 0
foreach spef [glob -nocomplain $signoff_dir/parasitics/*.spef] {
  set name [string tolower [file rootname [file tail $spef]]]
  foreach {corner pattern} {slow {ss|slow|wc} fast {ff|fast|bc}} {
    if {[regexp "(^|_)($pattern)" $name]} {
      read_spef -corner $corner $spef
      incr spef_read
    }
  }
}
if {$spef_read < 2} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
}
puts "eco: parasitics from [expr {$spef_read == 2 ? $signoff_dir : {extraction}}]"
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

# Record each cell and each net's pins before the edits
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

# Repair slews, setup and hold
global_route -start_incremental
repair_design -slew_margin $::backend(slew_margin) -cap_margin $::backend(cap_margin)
repair_timing -setup
repair_timing -hold -hold_margin 5

# Legalize new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places_before $name]} continue
  if {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} continue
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
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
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
detailed_route -output_drc $::build/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top
check_antennas

# Fill and connect supplies
set fillers {}
foreach vt $::vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# Save before extraction, which drops the router's patches
save_stage eco
write_def $::build/final.def
write_db $::build/final.odb
write_verilog $::build/final.v

extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
report_clocks_built $::build/clocks_eco.txt
