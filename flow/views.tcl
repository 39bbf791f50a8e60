# Hand-off views

# One corner a session, named by ICAL_CORNER (slow or fast). With both
# loaded, the fast view would take the slow clock-to-output.
source [file join [file dirname [info script]] settings.tcl]
set corner $::env(ICAL_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set views $::build/views
file mkdir $views

# Read the routed design, from the ECO where that came last
set source final
if {[file exists $::build/eco.odb] && [file mtime $::build/eco.odb] >= [file mtime $::build/final.odb]} {
  set source eco
}
puts "views: $corner corner from $::build/$source.odb"
read_db $::build/$source.odb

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
foreach sdc $::sdc_files {
  set name [file rootname [file tail $sdc]]
  set in [open $sdc]
  set text [read $in]
  close $in
  set out [open $views/${name}_views.sdc w]
  puts $out [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}] \n]
  close $out
  read_sdc $views/${name}_views.sdc
}
set_propagated_clock [all_clocks]

# Extract the routed wires and time them
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Put the project's title line on a written view
# The views are committed under views/ for integration, so the writer's
# own first line, which names the tool's build, gives way to one that
# names the generator in this repository.
proc title_view {path comment} {
  set in [open $path]
  set lines [split [read $in] \n]
  close $in
  if {[string match "*generated-by:*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set out [open $path w]
  puts -nonewline $out [join [linsert $lines 0 $comment] \n]
  close $out
}

# Write the timing model and parasitics of this corner
write_timing_model -library_name ical_$corner $views/ical_$corner.lib
title_view $views/ical_$corner.lib "/* ical timing model, $tag corner, written by make views (flow/views.tcl) from the routed database */"
write_spef $views/ical_$corner.spef

# Write the abstract, netlist and constraints once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ical.lef
  title_view $views/ical.lef "# ical abstract, written by make views (flow/views.tcl) from the routed database"

  # Free the chip's layers in the abstract
  # The writer blocks every layer of the kit over the whole block, M8 and M9
  # too, where the block draws nothing and the chip's grid must cross it.
  set chip_layers {M8 M9 Pad}
  set in [open $views/ical.lef]
  set lines [split [read $in] \n]
  close $in
  set kept {}
  set section ""
  set skipping 0
  foreach line $lines {
    if {[regexp {^\s*(PIN|OBS)\M} $line -> word]} {
      set section $word
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skipping [expr {$section eq "OBS" && $layer in $chip_layers}]
      if {$section eq "PIN" && $layer in $chip_layers} {
        error "views: a pin of the abstract lies on $layer"
      }
    } elseif {![regexp {^\s*(RECT|POLYGON)\M} $line]} {
      set skipping 0
    }
    if {!$skipping} {
      lappend kept $line
    }
  }
  set out [open $views/ical.lef w]
  puts -nonewline $out [join $kept \n]
  close $out
  puts "views: freed [join $chip_layers {, }] in the abstract, [expr {[llength $lines] - [llength $kept]}] lines removed"
  write_verilog $views/ical.v
  foreach sdc {constraints/ical_func.sdc constraints/ical_shift.sdc} {
    file copy -force $sdc $views
  }
}
puts "views: wrote $corner views into $views"
