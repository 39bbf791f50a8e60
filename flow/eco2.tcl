# Functional ECO 2 on release 1.2's routed design

# The start is ECO 1's database, copied to start.odb in the ECO's build
# folder. The netlist is the patched RTL's, given the layout's scan flops
# and chains by scripts/eco_netlist.py. ICAL_SDC adds the SRAM check derate
# to the functional constraints.
set ::from start
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set top $::floorplan(top_signal_layer)
set_routing_layers -signal M2-$top -clock M4-$top
set patched_netlist $::env(ICAL_ECO_NETLIST)

# Record each cell's place, and each net's pins
# The place leaves out the master, since a flavour swap keeps every pin
# where it was.
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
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

set places_start [cell_places $block]
set pins_start [net_pins $block]
puts "eco2: start holds [dict size $places_start] cells"

# Take on the patched netlist
# The tools folder's netlist update changes only the logic that differs from
# the layout's, and drops the wires of the nets whose pins change. A layout
# without new cells afterwards means that no update ran.
global_route -start_incremental
set ::eco_netlist $patched_netlist
source tools/netlist_update.tcl
set new_count 0
foreach inst [$block getInsts] {
  if {![dict exists $places_start [$inst getName]]} {
    incr new_count
  }
}
if {$new_count == 0} {
  error "eco2: the layout holds no new cell after the netlist update"
}
puts "eco2: $new_count new cells after the netlist update"

# Give the new flops their scan twins
# They keep their place, drive and flavour. The chains take them after
# legalization, when their places are final.
set new_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_start $name]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> function suffix]} continue
  if {![dict exists $::scan(flop_map) $function]} continue
  set twin [$db findMaster [dict get $::scan(flop_map) $function]$suffix]
  set location [$inst getLocation]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend new_flops $inst
  puts "eco2: $name is now [$twin getName]"
}

# Place the new cells without moving any other
# Every start cell is locked while the placer legalizes, and fill gives way
# only where a new cell lands.
proc legalize_new {block places_start} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $places_start [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
remove_fillers
legalize_new $block $places_start

# Stitch each new flop into the nearest chain
# The neighbour must share the flop's clock net, as every chain keeps one
# clock net's flops together. The new flop goes after it, so the neighbour's
# successor, or the chain's output gate, takes the new flop's output.
proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}
set chain_record [open $::env(ICAL_ECO_CHAINS_IN)]
set chain_lines [split [string trimright [read $chain_record] \n] \n]
close $chain_record
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance inf
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_net $inst] ne [clock_net $flop]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco2: no scan flop shares the clock net of [$flop getName]"
  }
  set output [[$best findITerm QN] getNet]
  set flop_output [[$flop findITerm QN] getNet]
  foreach term [$output getITerms] {
    if {[[$term getMTerm] getName] eq "SI" || [string match scan_out_gate_* [[$term getInst] getName]]} {
      $term disconnect
      $term connect $flop_output
    }
  }
  [$flop findITerm SI] connect $output
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]

  # Record the chain with the new flop behind its neighbour
  set neighbour [string map {\\ ""} [$best getName]]
  set updated {}
  set chain_header -1
  foreach line $chain_lines {
    lappend updated $line
    if {[string match "chain *" $line]} {
      set chain_header [expr {[llength $updated] - 1}]
    }
    if {[string trim $line] eq $neighbour} {
      lappend updated "  [string map {\\ ""} [$flop getName]]"
      lassign [lindex $updated $chain_header] word index clock length parity scan_in scan_out
      incr length
      lset updated $chain_header "chain $index $clock $length [expr {$length % 2}] $scan_in $scan_out"
    }
  }
  set chain_lines $updated
  puts "eco2: [$flop getName] stitched behind $neighbour, [format %.2f [expr {$best_distance / 1000.0}]] um away"
}
set chain_record [open $::build/scan_chains.txt w]
puts $chain_record [join $chain_lines \n]
close $chain_record

# Remove the wires of every net whose pins changed or moved
proc remove_touched_wires {block places_start pins_start} {
  set places_now [cell_places $block]
  set moved {}
  dict for {name spot} $places_now {
    if {![dict exists $places_start $name] || [dict get $places_start $name] ne $spot} {
      dict set moved $name 1
    }
  }
  set removed 0
  dict for {name spot} $places_start {
    if {![dict exists $places_now $name] && ![string match FILLER* $name]} {
      incr removed
    }
  }
  set touched {}
  dict for {name pins} [net_pins $block] {
    set changed [expr {![dict exists $pins_start $name] || [dict get $pins_start $name] ne $pins}]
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
    lappend touched $name
  }
  puts "eco2: [dict size $moved] cells new or moved, $removed removed, [llength $touched] nets to route again"
  return $touched
}
set touched [remove_touched_wires $block $places_start $pins_start]
global_route -end_incremental

# Time the untouched nets on the start's extraction
# The touched nets are timed on their global routes, and every other net
# on the SPEF of the start layout, which sign-off's extractor wrote.
estimate_parasitics -global_routing
set touched_file [open $::build/touched_nets.txt w]
puts $touched_file [join $touched \n]
close $touched_file
exec python3 scripts/spef_filter.py --spef $::env(ICAL_ECO_START_SPEF) --drop $::build/touched_nets.txt \
  --out $::build/start_untouched.spef >@ stdout
run_hook extracted_timing
foreach corner {slow fast} {
  read_spef -corner $corner $::build/start_untouched.spef
}

# Speed up the SRAM's input paths
# The check derate lengthens the SRAM's setup time by 25 ps at SS, which
# leaves its write data paths under the setup margin. Faster flavours of
# their start cells win that back without moving a cell.
source [file join [file dirname [info script]] sram_paths.tcl]
report_worst_slack -max -digits 3
set flavour_swaps [sram_path_flavours $::sram_master $::closure(setup_routed) $::closure(hold_routed)]
dict for {name master} $flavour_swaps {
  puts "eco2: $name is now $master"
}
report_worst_slack -max -digits 3

# Slow down the SRAM's short input paths
# The derate also lengthens the SRAM's hold time by 15 ps at FF. Slower
# flavours on the short paths add delay where a hold buffer at the pin
# would take it from the setup path too.
report_worst_slack -min -digits 3
set hold_swaps [sram_hold_flavours $::sram_master $::closure(setup_routed) $::closure(hold_routed)]
dict for {name master} $hold_swaps {
  puts "eco2: $name is now $master"
}
report_worst_slack -min -digits 3

# Repair the new logic and the SRAM inputs under the margins
# The start cells, and the start nets that reach neither a new cell nor an
# SRAM input under the routed stage's margins, are left as they are, so the
# repairs can only size, buffer and move the patch and buffer those SRAM
# input nets, whose checks the derate has tightened. A pin short of hold
# frees the nets of its whole hold path.
set short_sram_nets [dict create]
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ne $::sram_master} continue
  foreach pattern {ce_in we_in addr_in* wd_in*} {
    foreach pin [get_pins -quiet "[get_full_name $inst]/$pattern"] {
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {$setup ne "" && $setup < $::closure(setup_routed)} {
        dict set short_sram_nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] 1
      }

      # Free every net of a short path, so that a hold buffer can go
      # where it does not also slow the pin's setup path
      if {$hold ne "" && $hold < $::closure(hold_routed)} {
        set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
        foreach point [get_property $path points] {
          set net [get_nets -quiet -of_objects [get_property $point pin]]
          if {$net ne ""} {
            dict set short_sram_nets [[sta::sta_to_db_net $net] getName] 1
          }
        }
      }
    }
  }
}
set new_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $places_start [$inst getName]]} {
    dict set new_cells $inst 1
  }
}
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells $inst] || [string match FILLER* [$inst getName]]} continue
  lappend held_cells $inst
  $inst setDoNotTouch 1
}
set sram_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set free 0
  foreach term [$net getITerms] {
    if {[dict exists $new_cells [$term getInst]]} {
      set free 1
      break
    }
  }
  if {!$free && [dict exists $short_sram_nets [$net getName]]} {
    set free 1
    incr sram_nets
  }
  if {$free} continue
  lappend held_nets $net
  $net setDoNotTouch 1
}
puts "eco2: $sram_nets nets into SRAM inputs under the margins free for the repairs"
puts "eco2: [llength $held_cells] start cells and [llength $held_nets] start nets held for the repairs"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::closure(setup_routed)
repair_timing -hold -hold_margin $::closure(hold_routed) -setup_margin $::closure(setup_routed)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize_new $block $places_start
remove_touched_wires $block $places_start $pins_start
global_route -end_incremental

# Route the touched nets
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
# The ECO's folder takes the file names of release 1.1's last stage, so that
# the extraction, reports and hand-off views read either folder alike.
save_stage eco
write_verilog $::build/eco.v
