# Hand-off read-back

# A clean session, as at the chip: one corner's Liberty, the hand-off
# netlist, SDC and SPEF, and nothing else.
source [file join [file dirname [info script]] slack_table.tcl]
set views $::env(CHECK_VIEWS)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set table $::env(CHECK_TABLE)
set tag [dict get {slow SS fast FF} $corner]

# Read the Liberty of this corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT_${tag}_nldm] $group]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Read the netlist
puts "check_views: reading $views/ical.v"
read_verilog $views/ical.v
link_design ical

# Read the constraints and the wires
puts "check_views: reading $sdc"
read_sdc $sdc
puts "check_views: reading $views/ical_$corner.spef"
read_spef $views/ical_$corner.spef
puts "check_views: read the constraints and wires"

# Time as sign-off does
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
write_slack_table $table
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "check_views: wrote $table"
