# Clock trees

set ::from place
source [file join [file dirname [info script]] setup.tcl]
source scripts/clock_report.tcl

# Pick the clock buffers from the fastest flavour in use
set clock_vt [lindex [lmap vt {SL L R} {expr {$vt in $::vts ? $vt : [continue]}}] 0]
set clock_buffers [lmap size {4 8 12 16f} {format BUFx%s_ASAP7_75t_%s $size $clock_vt}]
set root_buffer BUFx16f_ASAP7_75t_$clock_vt
unset_dont_use $clock_buffers

# Take the SRAM clock pins off their gates
# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers around them. Each SRAM is hung back on its gate once the
# register tree stands, so that its clock follows that gate's leaf.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::sram_master} continue
  set term [$inst findITerm clk]
  set net [$term getNet]
  lappend sram_clocks $term $net
  $term disconnect
  puts "cts: [$inst getName]/clk taken off [$net getName]"
}

# Build both trees
set_wire_rc -clock -layer $::place(clock_wire_layer)
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer \
  -max_skew 30 -max_slew 70 -sink_clustering_size 30 -sink_clustering_max_diameter 50

# Hang the SRAMs back on their gates
foreach {term net} $sram_clocks {
  $term connect $net
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
report_clocks_built

# Size up the SRAM clock gates
# ICGx1 needs some 200 ps to drive an SRAM clock pin at the slow corner.
set sram_gate ICGx4_ASAP7_75t_$clock_vt
foreach {term net} $sram_clocks {
  set gate [[$net getFirstOutput] getInst]
  $gate swapMaster [[ord::get_db] findMaster $sram_gate]
  puts "cts: [$gate getName] is now $sram_gate"
}
estimate_parasitics -placement

# Lift each SRAM gate up the tree until its SRAM is clocked with the registers
set register_mean [clock_mean clk]
foreach {term net} $sram_clocks {
  set gate [[$net getFirstOutput] getInst]
  set gate_clock [$gate findITerm CLK]
  set pin [[$term getInst] getName]/clk
  set late [expr {[pin_latency $pin clk] - $register_mean}]
  while {$late > 15} {
    set leaf [[$gate_clock getNet] getFirstOutput]
    if {$leaf eq "NULL"} break
    set input [[$leaf getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set parent [$input getNet]
    $gate_clock disconnect
    $gate_clock connect $parent
    estimate_parasitics -placement
    set lifted [expr {[pin_latency $pin clk] - $register_mean}]
    puts [format "cts: %s moved to %s, %.1f ps from the register mean" [$gate getName] [$parent getName] $lifted]
    if {abs($lifted) > abs($late)} {
      $gate_clock disconnect
      $gate_clock connect [$leaf getNet]
      estimate_parasitics -placement
      break
    }
    set late $lifted
  }
  puts [format "cts: %s clocked %.1f ps from the register mean" $pin $late]
}

# Delay aclk to clk's mean arrival
# The AXI slave and the core exchange data every aclk edge, so the small
# aclk tree gets buffers at its root until it is within 15 ps of clk.
set match_buffer BUFx4_ASAP7_75t_$clock_vt
unset_dont_use $match_buffer
set gap [expr {[clock_mean clk] - [clock_mean aclk]}]
puts [format "cts: aclk reaches its registers %.1f ps before clk" $gap]
for {set added 0} {$gap > 15 && $added < 8} {incr added} {
  set root [get_full_name [get_nets -of_objects [get_ports aclk]]]
  insert_buffer -buffer_cell $match_buffer -net $root -buffer_name aclk_delay -net_name aclk_delay
  estimate_parasitics -placement
  set gap [expr {[clock_mean clk] - [clock_mean aclk]}]
  puts [format "cts: %d buffers on aclk, %.1f ps before clk" [expr {$added + 1}] $gap]
}

# Legalize the tree
detailed_placement
check_placement

# Read the constraints again, since the port budgets follow the tree
foreach sdc $::sdc_files {
  read_sdc $sdc
}
run_hook signoff_aim
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Repair setup, then hold at the fast corner
repair_design -slew_margin $::backend(slew_margin) -cap_margin $::backend(cap_margin)
repair_timing -setup -setup_margin $::closure(setup_estimate)
repair_timing -hold -hold_margin $::closure(hold_tree)
detailed_placement
check_placement

# Report the stage
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clocks_built $::build/clocks_cts.txt

save_stage cts
