# ical synthesis

# Take the settings from the Makefile
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set params [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads
puts "synth: $top into $out, parameters {$params}, $threads threads"

# Read the slow corner in three flavours, the SRAM last
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

# Bar cells
# DFFHQx4 and DFFLQx4 have no scan twin, so the scan swap after the floorplan
# could not replace them. Scan flops come in with that swap, and the smallest
# sizes are barred as in the layout.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers
# The sign-off RTL check pairs registers by name, and it cannot follow
# registers that are merged or dropped as constant.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units for counting, optimise across them
set_keep_hierarchy -all -across

# Read the design
set sources [split [string trim $::env(SYNTH_RTL)]]
set read_options {}
foreach param $params { lappend read_options -parameter $param }
read_rtl -top $top {*}$read_options {*}$sources

# Keep the clock gates that the RTL places
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *u_cell]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Aim at the placed layout
# The layout reads late data 4% slower than the constraints say (the sign-off
# aim) and adds crosstalk, so synthesis takes 14% late where the SDC takes 5%.
# The scan swap after the floorplan puts slower flops on every path, which
# the extra 50 ps of setup uncertainty stands for.
set_timing_derate -late -cell_delay 1.14
set_timing_derate -late -net_delay 1.14
set_clock_uncertainty -setup 77 [get_clocks clk]
set_clock_uncertainty -setup 103 [get_clocks aclk]

# Build
synthesize -effort high -stages $out/stages

# Write the netlist and reports
write_netlist -flat -paths $out/$top.v
report_cell_usage > $out/$top.cells
report_checks -path_count 20 > $out/$top.paths
report_wns > $out/$top.wns
report_estimate > $out/$top.estimate
report_results > $out/$top.results

# Count cells and flops per unit
set counts {}
set areas {}
set total_cells 0
set total_flops 0
set slvt_cells 0
set area 0.0
set sram_area 0.0
foreach cell [get_cells -hierarchical *] {
    set ref [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $ref] && $ref ne "fakeram_256x64"} continue
    if {![dict exists $areas $ref]} {
        dict set areas $ref [get_property [lindex [get_lib_cells */$ref] 0] area]
    }
    if {$ref eq "fakeram_256x64"} {
        set sram_area [expr {$sram_area + [dict get $areas $ref]}]
    } else {
        set area [expr {$area + [dict get $areas $ref]}]
    }
    set name [get_full_name $cell]
    set unit [lindex [split $name ./] 0]
    if {[string match {lanes\[*} $unit]} {
        set unit u_lanes
    } elseif {![string match u_* $unit]} {
        set unit top
    }
    dict incr counts $unit,cells
    incr total_cells
    if {[string match *_SL $ref]} { incr slvt_cells }
    if {[string match DFF* $ref] || [string match SDF* $ref]} {
        dict incr counts $unit,flops
        incr total_flops
    }
}
set units [lsort -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]]

# Count flops per clock
set clk_flops 0
set aclk_flops 0
foreach register [all_registers -clock clk] {
    if {[string match DFF* [get_property $register ref_name]]} { incr clk_flops }
}
foreach register [all_registers -clock aclk] {
    if {[string match DFF* [get_property $register ref_name]]} { incr aclk_flops }
}

# Write the counts and show them
set report [open $out/$top.counts w]
puts $report "parameters {$params}"
puts $report [format "%-18s %8s %8s" unit cells flops]
foreach unit $units {
    set cells [expr {[dict exists $counts $unit,cells] ? [dict get $counts $unit,cells] : 0}]
    set flops [expr {[dict exists $counts $unit,flops] ? [dict get $counts $unit,flops] : 0}]
    puts $report [format "%-18s %8d %8d" $unit $cells $flops]
}
puts $report [format "%-18s %8d %8d" total $total_cells $total_flops]
puts $report "clk_flops $clk_flops"
puts $report "aclk_flops $aclk_flops"
puts $report [format "slvt_share %.3f" [expr {double($slvt_cells) / $total_cells}]]
puts $report [format "cell_area_um2 %.1f" $area]
puts $report [format "sram_area_um2 %.1f" $sram_area]
puts $report [format "worst_slack_ps %.1f" [worst_slack -max]]
close $report

set report [open $out/$top.counts]
puts [read $report]
close $report
