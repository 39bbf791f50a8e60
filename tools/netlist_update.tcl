# Netlist update of a functional ECO

# update_netlist has the routed design take on the patched netlist. Cells
# and wires that still serve stay. Registers, macros and ports pair by name,
# nets of the new netlist that it proves equal to nets of the layout keep
# their cells, and only the logic that differs is built, each new cell put
# near its pins but not yet legal. It drops the wires of every net whose
# pins change.
puts "hook: update_netlist $::eco_netlist"
update_netlist $::eco_netlist
