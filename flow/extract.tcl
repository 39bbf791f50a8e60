# Extraction for timing

# The routed stages time this SPEF in place of the router's own extraction,
# which reads about 15% more capacitance than sign-off's. It comes from the
# stage's DEF in OpenROAD, with the platform's via resistances, as sign-off
# extracts. The kit has one set of rules, so one file serves both corners.
source [file join [file dirname [info script]] settings.tcl]
set stage $::env(ICAL_STAGE)

# Read the routed design
read_lef $::platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::platform/lef/$::sram_master.lef
read_def $::build/$stage.def

# Read the slow Liberty, which sets the units of the layer values
set lib_dir $::platform/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT_SS_nldm] $group]
  }
}
read_liberty $lib_dir/$::sram_master.lib

# Extract and write the SPEF
source $::platform/setRC.tcl
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::build/$stage.spef
puts "extract: wrote $::build/$stage.spef from $::build/$stage.def"
