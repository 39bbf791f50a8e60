# SRAM input checks of a routed layout

# One corner and mode a session (ICAL_CORNER, ICAL_MODE), with or without
# the SRAM check derate (ICAL_SRAM_DERATE is "with" or "without"). The
# layout is the ECO stage's DEF and the SPEF that flow/extract.tcl wrote
# from it.
source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(ICAL_CORNER)
set mode $::env(ICAL_MODE)
set derate $::env(ICAL_SRAM_DERATE)
set tag [dict get {slow SS fast FF} $corner]
if {$derate ni {with without}} {
  error "sram_checks: ICAL_SRAM_DERATE must be with or without, not $derate"
}

# Read the layout and this corner's Liberty
read_lef $::platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::platform/lef/$::sram_master.lef
read_def $::build/eco.def
set lib_dir $::platform/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT_${tag}_nldm] $group]
  }
}
read_liberty $lib_dir/$::sram_master.lib

# Read the mode's constraints, the derate and the extracted wires
set ::clock_tree_built 1
read_sdc constraints/ical_$mode.sdc
if {$derate eq "with"} {
  read_sdc $::env(ICAL_SRAM_SDC)
}
set_propagated_clock [all_clocks]
read_spef $::build/eco.spef

# Collect the SRAM input pins
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::sram_master} continue
  foreach pattern {ce_in we_in addr_in* wd_in*} {
    lappend pins {*}[get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/$pattern"]
  }
}
if {[llength $pins] == 0} {
  error "sram_checks: no SRAM input pin found in $::build/eco.def"
}
puts "sram_checks: $mode mode at $tag, $derate the check derate, [llength $pins] SRAM input pins"

# Report the worst setup and hold path into them
foreach side {max min} {
  set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "sram_checks: no timed $side path into the SRAM inputs"
  }
  set path [lindex $paths 0]
  set check [dict get {max setup min hold} $side]
  puts [format "sram_checks: %s %s %s %s worst %s slack %.1f ps at %s" $mode $tag $derate $check $check \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  report_checks -to $pins -path_delay $side -format full_clock_expanded -digits 1
}
