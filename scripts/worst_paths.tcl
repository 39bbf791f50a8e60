# Worst paths of a routed layout

# One corner a session, named by ICAL_CORNER: setup at slow, hold at fast.
# The layout is the stage's DEF (ICAL_STAGE, eco by default) with the SPEF
# that flow/extract.tcl wrote from it, so the paths are those of sign-off.
source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(ICAL_CORNER)
set stage [expr {[info exists ::env(ICAL_STAGE)] ? $::env(ICAL_STAGE) : "eco"}]
set tag [dict get {slow SS fast FF} $corner]
set side [dict get {slow max fast min} $corner]
set count 10

# Read the layout and this corner's Liberty
read_lef $::platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::platform/lef/$::sram_master.lef
read_def $::build/$stage.def
set lib_dir $::platform/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT_${tag}_nldm] $group]
  }
}
read_liberty $lib_dir/$::sram_master.lib

# Read the constraints and the extracted wires
set ::clock_tree_built 1
foreach sdc $::sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::build/$stage.spef

# Name the design unit of a cell by its first hierarchy level
# Cells that the layout flow added carry no hierarchy and count for no unit.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port"
  }
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[regexp {^([^.]+)\.} $inst -> unit]} {
    return $unit
  }
  if {[string match _* $inst]} {
    return top
  }
  return ""
}

# Report the worst paths, one per endpoint
set paths [lrange [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]]
if {[llength $paths] == 0} {
  error "worst_paths: no timed path at the $corner corner"
}
set title [dict get {max "setup at SS" min "hold at FF"} $side]
set lines [list "$stage, $title, [llength $paths] paths" \
  [format "%-4s %9s  %-56s %-56s %s" rank slack/ps startpoint endpoint units]]
set rank 0
foreach path $paths {
  incr rank
  set units {}
  foreach point [get_property $path points] {
    set unit [unit_of [get_property $point pin]]
    if {$unit ne "" && $unit ni $units} {
      lappend units $unit
    }
  }
  lappend lines [format "%-4d %9.1f  %-56s %-56s %s" $rank [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [join $units " > "]]
}

# Write the table
set out [open $::build/worst_paths_$corner.txt w]
puts $out [join $lines \n]
close $out
puts "worst_paths: wrote $::build/worst_paths_$corner.txt"
puts [join $lines \n]
