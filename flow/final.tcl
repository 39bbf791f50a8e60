# Fill and final files

set ::from route
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Fill every row, taps kept, in each flavour in use
set fillers {}
foreach vt $::vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement

# Connect the supply pins of the new cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Write database, DEF and netlist
save_stage final
write_verilog $::build/final.v
