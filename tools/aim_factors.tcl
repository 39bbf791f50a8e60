# Factors of release 1.0.1's aim

# Time a routed layout (ICAL_STAGE, final by default) on its SPEF with the
# aim's factors taken in one at a time. Every row but the last gives the
# share, because laypnr picks 0.94 in place of 1.04 once -coupling 1 is set,
# and the last row shows that.
set ::from [expr {[info exists ::env(ICAL_STAGE)] ? $::env(ICAL_STAGE) : "final"}]
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set spef $::build/$::from.spef
if {![file exists $spef]} {
  error "aim_factors: no $spef"
}
run_hook extracted_timing
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc worst {side corner} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "aim_factors: no $side path at the $corner corner"
  }
  return [get_property [lindex $paths 0] slack]
}

# Print one row for each set of factors
foreach factors {
  {}
  {-share 1.0 -coupling 1 -stacks 0}
  {-share 1.04 -coupling 1 -stacks 0}
  {-share 1.0 -coupling 1 -stacks 1}
  {-share 1.0 -coupling 2 -stacks 0}
  {-share 1.04 -coupling 1 -stacks 1}
  {-share 1.0 -coupling 2 -stacks 1}
  {-share 1.04 -coupling 2 -stacks 0}
  {-share 1.04 -coupling 2 -stacks 1}
  {-coupling 1 -stacks 0}
} {
  set_signoff_aim -off
  if {$factors ne ""} {
    set_signoff_aim -ports 0 {*}$factors
  }
  set label [expr {$factors eq "" ? "off" : $factors}]
  puts [format "aim_factors: %-36s setup %8.1f ps  hold %8.1f ps" $label [worst max slow] [worst min fast]]
}
