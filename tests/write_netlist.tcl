# Netlist from a layout

# CHECK_LAYOUT is an .odb or a .def, CHECK_NETLIST the Verilog to write.
set layout $::env(CHECK_LAYOUT)
set netlist $::env(CHECK_NETLIST)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the layout
puts "netlist: reading $layout"
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_def $layout
}

# Count the instances
set block [ord::get_db_block]
puts "netlist: [llength [$block getInsts]] instances, [llength [$block getNets]] nets in [$block getName]"

# Write the netlist without fill, tap and decap cells
file mkdir [file dirname $netlist]
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $netlist
puts "netlist: wrote $netlist"
