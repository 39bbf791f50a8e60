# Hand-off constraints

# A session reads one mode (ICAL_MODE) at the corners in ICAL_CORNERS, and
# then any files that ICAL_SDC_EXTRA names for every mode. With one corner
# it tables the slacks that the read-back check expects. With slow and
# fast together it writes the mode's hand-off SDC, so that each
# reference pin is the register nearest the mean clock arrival at SS and at
# FF alike. A pin chosen at one corner alone can sit 3 ps off the mean at
# the other.
source [file join [file dirname [info script]] settings.tcl]
source scripts/slack_table.tcl
set mode $::env(ICAL_MODE)
set corners $::env(ICAL_CORNERS)
set views $::build/views

# Read the routed design from the ECO's DEF
read_lef $::platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::platform/lef/$::sram_master.lef
read_def $::build/eco.def
puts "views_sdc: $mode mode at [join $corners { and }] from $::build/eco.def"

# Read the Liberty and the extracted wires of each corner
set several [expr {[llength $corners] > 1}]
if {$several} {
  define_corners {*}$corners
}
set lib_dir $::platform/lib/NLDM
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  set scene [expr {$several ? [list -corner $corner] : {}}]
  foreach vt {R L SL} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT_${tag}_nldm] $group]
    }
  }
  read_liberty {*}$scene $lib_dir/$::sram_master.lib
  read_spef {*}$scene $views/ical_$corner.spef
}

# Read the constraints on the built tree
# The loads are set ahead of the first arrival that the SDC asks for, so
# the wires need not be read again.
set ::clock_tree_built 1
source constraints/ical_$mode.sdc
if {[info exists ::env(ICAL_SDC_EXTRA)]} {
  foreach sdc $::env(ICAL_SDC_EXTRA) {
    source $sdc
  }
}
set_propagated_clock [all_clocks]

# Table the slacks of a single corner
if {!$several} {
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  file mkdir $::build/views_report
  set table $::build/views_report/${mode}_$corners.tsv
  write_slack_table $table
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts "views_sdc: wrote $table"
  exit
}

# Write the constraints with every arrival resolved
# The title replaces the writer's banner, since the file goes to the chip.
set sdc $views/ical_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc
set in [open $sdc]
set lines [split [read $in] \n]
close $in
while {[string match "#*" [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}
set title [list \
  "# ical $mode mode, hand-off constraints written by make views (flow/views_sdc.tcl)" \
  "# from [join [concat constraints/ical_$mode.sdc [expr {[info exists ::env(ICAL_SDC_EXTRA)] ? $::env(ICAL_SDC_EXTRA) : {}}]] { and }] on the routed layout, times in ps" \
  "# Port delays count from the clock pin of the register nearest the mean" \
  "# clock arrival at SS and FF (-reference_pin)."]
set out [open $sdc w]
puts -nonewline $out [join [concat $title $lines] \n]
close $out
puts "views_sdc: wrote $sdc"
