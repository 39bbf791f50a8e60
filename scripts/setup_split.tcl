# Setup paths under two timing set-ups

set ::from [expr {[info exists ::env(ICAL_STAGE)] ? $::env(ICAL_STAGE) : "final"}]
set count [expr {[info exists ::env(SPLIT_COUNT)] ? $::env(SPLIT_COUNT) : 20}]
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set spef $::build/$::from.spef
if {![file exists $spef]} {
  error "setup_split: no $spef"
}

# Read the extracted wires as sign-off times them
run_hook extracted_timing
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Start an empty output folder
set out $::build/setup_split_$::from
file delete -force $out
file mkdir $out/release $out/signoff $out/same

# List the endpoints of the worst setup paths at the slow corner
proc worst_ends {count} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    lappend ends [list [get_property $path slack] [get_full_name $pin] $pin]
  }
  return [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]
}

# Write the worst path to an endpoint as JSON and as a full report
proc write_path {file args} {
  report_checks -path_delay max -corner slow -format json {*}$args > $file.json
  report_checks -path_delay max -corner slow -format full_clock_expanded \
    -fields {slew capacitance input_pin} -digits 2 {*}$args > $file.rpt
}

# Turn a path's pins into -through options with the edges of its report
# Every pin from the startpoint to the endpoint is named, so that the other
# set-up times exactly this path and not its own worst one.
proc through_options {path report} {
  set pins [lmap point [get_property $path points] {get_property $point pin}]
  set names [lmap pin $pins {get_full_name $pin}]
  set file [open $report]
  set edges {}
  set inside 0
  foreach line [split [read $file] \n] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {![regexp {\s([\^v])\s(\S+)\s\(} $line -> edge name]} {
      continue
    }
    if {$name eq [lindex $names 0]} {
      set inside 1
    }
    if {$inside} {
      if {$name ne [lindex $names [llength $edges]]} {
        error "setup_split: $report names $name where the path has [lindex $names [llength $edges]]"
      }
      lappend edges $edge
    }
  }
  close $file
  if {[llength $edges] != [llength $pins] || [llength $pins] < 2} {
    error "setup_split: $report gives [llength $edges] edges for [llength $pins] pins"
  }
  set options {}
  foreach pin [lrange $pins 0 end-1] edge [lrange $edges 0 end-1] {
    lappend options [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] $pin
  }
  lappend options [expr {[lindex $edges end] eq "^" ? "-rise_to" : "-fall_to"}] [lindex $pins end]
  return $options
}

# Collect every setup endpoint: register inputs, clock gate enables, SRAM inputs
set census_ends {}
foreach pin [all_registers -data_pins] {
  lappend census_ends register $pin
}
foreach inst [get_cells *] {
  if {[get_property $inst is_clock_gate]} {
    set kind enable
  } elseif {[get_property $inst is_memory]} {
    set kind sram
  } else {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[get_property $pin clocks] eq "" && [get_property $pin slack_max] < 1e6} {
      lappend census_ends $kind $pin
    }
  }
}

proc endpoint_slacks {ends} {
  return [lmap {kind pin} $ends {get_property $pin slack_max}]
}

# Write each data driver's output slew and load
set drivers [open $out/drivers.txt w]
puts $drivers "# Written by scripts/setup_split.tcl from $::build/$::from.odb and $spef"
puts $drivers "# data driver, cell, output slew at SS (ps), wire and total load (fF)"
foreach pin [get_pins -of_objects [get_cells *] -filter "direction==output"] {
  if {[get_property $pin clocks] ne ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || [get_property $pin slack_max] >= 1e6} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $drivers [format "%s %s %.2f %.3f %.3f" [get_full_name $pin] $cell [get_property $pin slew_max] \
    [get_property $net wire_capacitance] [get_property $net capacitance]]
}
close $drivers

# Find the worst endpoints under each set-up
set signoff_ends [worst_ends $count]
set signoff_slacks [endpoint_slacks $census_ends]
run_hook release_aim
set release_ends [worst_ends $count]
set release_slacks [endpoint_slacks $census_ends]

# Write each endpoint's slack under both set-ups
set census [open $out/endpoints.txt w]
puts $census "# Written by scripts/setup_split.tcl from $::build/$::from.odb and $spef"
puts $census "# kind, endpoint, setup slack at SS under sign-off's set-up and under release 1.0.1's (ps)"
foreach {kind pin} $census_ends signoff_slack $signoff_slacks release_slack $release_slacks {
  puts $census [format "%s %s %.2f %.2f" $kind [get_full_name $pin] $signoff_slack $release_slack]
}
close $census
puts "setup_split: [expr {[llength $census_ends] / 2}] endpoints in $out/endpoints.txt"
puts "setup_split: worst setup at SS, sign-off set-up [lindex $signoff_ends 0 0] ps, release 1.0.1 set-up [lindex $release_ends 0 0] ps"

# Take the endpoints of both lists once, release 1.0.1's first
set ends {}
set listed {}
foreach {source list} [list release $release_ends signoff $signoff_ends] {
  foreach end $list {
    lassign $end slack name pin
    if {[dict exists $listed $name]} {
      dict lappend listed $name $source
    } else {
      dict set listed $name $source
      lappend ends $pin
    }
  }
}

# Time each endpoint's worst path under release 1.0.1's set-up
set throughs {}
set index 0
foreach pin $ends {
  set name [format %03d $index]
  write_path $out/release/$name -to $pin
  set path [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
  lappend throughs [through_options $path $out/release/$name.rpt]
  incr index
}

# Time the same paths, and each endpoint's own worst, under sign-off's set-up
run_hook extracted_timing
set list_file [open $out/ends.txt w]
puts $list_file "# Written by scripts/setup_split.tcl from $::build/$::from.odb and $spef"
puts $list_file "# index, lists that hold the endpoint, endpoint"
set index 0
foreach pin $ends options $throughs {
  set name [format %03d $index]
  write_path $out/signoff/$name -to $pin
  write_path $out/same/$name {*}$options
  set pin_name [get_full_name $pin]
  puts $list_file "$name [join [dict get $listed $pin_name] ,] $pin_name"
  incr index
}
close $list_file
puts "setup_split: [llength $ends] endpoints written to $out"
