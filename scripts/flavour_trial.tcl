# Threshold flavour trial on a routed layout

# Swap RVT data cells to LVT in memory and time the layout's own SPEF under
# both set-ups. The flavours share footprint and pins, so the wires stay as
# extracted. Nothing is written back.
set ::from [expr {[info exists ::env(ICAL_STAGE)] ? $::env(ICAL_STAGE) : "final"}]
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set spef $::build/$::from.spef
if {![file exists $spef]} {
  error "flavour_trial: no $spef"
}
run_hook extracted_timing
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc worst_setup {} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "flavour_trial: no setup path at the slow corner"
  }
  return [get_property [lindex $paths 0] slack]
}

# Print the worst setup slack under sign-off's set-up and release 1.0.1's
proc both_setups {label} {
  set signoff [worst_setup]
  run_hook release_aim
  set release [worst_setup]
  run_hook extracted_timing
  puts [format "flavour_trial: %-28s sign-off %8.1f ps  release %8.1f ps  gap %6.1f ps" \
    $label $signoff $release [expr {$signoff - $release}]]
}

# Find the RVT drivers of data nets, and those of long nets with slow edges
set all_rvt {}
set slow_rvt {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction==output"] {
  if {[get_property $pin clocks] ne ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    continue
  }
  set inst [get_cells -of_objects $pin]
  if {![string match *_ASAP7_75t_R [get_property $inst ref_name]]} {
    continue
  }
  lappend all_rvt $inst
  if {[get_property $net wire_capacitance] > 5 && [get_property $pin slew_max] > 100} {
    lappend slow_rvt $inst
  }
}

# Swap cells to their LVT flavour where the library has one
proc swap_to_lvt {insts} {
  set db [ord::get_db]
  set count 0
  foreach inst [lsort -unique $insts] {
    set name [get_property $inst ref_name]
    set master [string map {_ASAP7_75t_R _ASAP7_75t_L} $name]
    if {![string match *_ASAP7_75t_R $name] || [$db findMaster $master] eq "NULL"} {
      continue
    }
    replace_cell $inst $master
    incr count
  }
  return $count
}

both_setups "as laid"
set swapped [swap_to_lvt $slow_rvt]
both_setups "$swapped slow long-net drivers"
set swapped [expr {$swapped + [swap_to_lvt $all_rvt]}]
both_setups "$swapped RVT data cells"
