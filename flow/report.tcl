# Stage timing on extracted wires

set ::from $::env(ICAL_STAGE)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source scripts/clock_report.tcl
set_propagated_clock [all_clocks]

# Read the SPEF of flow/extract.tcl for each corner
run_hook extracted_timing
foreach corner {slow fast} {
  read_spef -corner $corner $::build/$::from.spef
}

# Report setup at the slow corner and hold at the fast one
foreach {corner side} {slow max fast min} {
  report_checks -path_delay $side -corner $corner -group_path_count 1 -format end -digits 3
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
report_clocks_built $::build/clocks_$::from.txt
