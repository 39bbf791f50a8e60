# Session set-up

source [file join [file dirname [info script]] settings.tcl]

# Save a stage as database and DEF
proc save_stage {name} {
  file mkdir $::build
  write_db $::build/$name.odb
  write_def $::build/$name.def
  puts "saved $::build/$name.odb and $::build/$name.def"
}

# Run a hook from the tools folder where one is there
proc run_hook {name} {
  set hook tools/hooks/$name.tcl
  if {[file exists $hook]} {
    puts "hook $hook"
    uplevel #0 [list source $hook]
  }
}

# Read the design, and find the threshold flavours that it uses
proc flavours {names} {
  set found {}
  foreach vt {R L SL} {
    if {[regexp "_ASAP7_75t_${vt}\\M" $names]} {
      lappend found $vt
    }
  }
  return $found
}

if {$::from eq ""} {
  set netlist_file [open $::netlist]
  set ::vts [flavours [read $netlist_file]]
  close $netlist_file
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::vts {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform/lef/$::sram_master.lef
} else {
  read_db $::build/$::from.odb
  set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]]
  set ::vts [flavours [join $masters " "]]
}

# Read slow and fast Liberty
define_corners slow fast
set lib_dir $::platform/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
  foreach vt $::vts {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      set name [string map [list % ${vt}VT_${tag}_nldm] $group]
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
    }
  }
  read_liberty -corner $corner $lib_dir/$::sram_master.lib
}

if {$::from eq ""} {
  read_verilog $::netlist
  link_design $::design
}

# Constraints and wire estimates
foreach sdc $::sdc_files {
  read_sdc $sdc
}
run_hook signoff_aim
source $::platform/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]
set_wire_rc -clock -layer $::place(clock_wire_layer)
set_dont_use $::dont_use

