# Timing views

# One corner a session, named by ICAL_CORNER (slow or fast). With both
# loaded, the fast view would take the slow clock-to-output.
source [file join [file dirname [info script]] settings.tcl]
set corner $::env(ICAL_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set views $::build/views
file mkdir $views

# Read the routed design from the ECO's DEF
read_lef $::platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::platform/lef/$::sram_master.lef
read_def $::build/eco.def
puts "views: $corner corner from $::build/eco.def"

# Read this corner's Liberty
set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]]
set lib_dir $::platform/lib/NLDM
foreach vt {R L SL} {
  if {![regexp "_ASAP7_75t_${vt}\\M" $masters]} continue
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT_${tag}_nldm] $group]
  }
}
read_liberty $lib_dir/$::sram_master.lib

# Read the constraints without the input drivers
# The timing model would otherwise count the driving cell into every arc.
set ::clock_tree_built 1
file mkdir $::build/views_report
foreach sdc $::sdc_files {
  set name [file rootname [file tail $sdc]]
  set in [open $sdc]
  set text [read $in]
  close $in
  set model_sdc $::build/views_report/${name}_model_$corner.sdc
  set out [open $model_sdc w]
  puts $out [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}] \n]
  close $out
  read_sdc $model_sdc
}
set_propagated_clock [all_clocks]

# Extract the routed wires and time them
# The platform's via resistances go into the extraction, and the timer
# sees the result once it is written and read back.
source $::platform/setRC.tcl
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $views/ical_$corner.spef
read_spef $views/ical_$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the timing model of this corner
write_timing_model -library_name ical_$corner $views/ical_$corner.lib
set in [open $views/ical_$corner.lib]
set text [read $in]
close $in
set out [open $views/ical_$corner.lib w]
set title [join [list \
  "/* ical timing model, $tag corner, written by make views (flow/views.tcl) from the routed DEF." \
  "   Paths through the SRAMs ($::sram_master) rest on a typical-only view of the SRAM," \
  "   derated to cover the slow and fast corners, and are estimates. */"] \n]
puts -nonewline $out "$title\n$text"
close $out
puts "views: wrote $corner views into $views"
