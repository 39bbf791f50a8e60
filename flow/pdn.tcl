# Power grid

set ::from floorplan
source [file join [file dirname [info script]] setup.tcl]

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps up to M7, whose straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::pdn(m5_width) -pitch $::pdn(m5_pitch) -offset $::pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $::pdn(m6_width) -pitch $::pdn(m6_pitch) -offset $::pdn(m6_offset)
add_pdn_stripe -grid core -layer M7 -width $::pdn(m7_width) -pitch $::pdn(m7_pitch) -offset $::pdn(m7_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch sit 34 nm apart, under the 45 nm that the rule deck wants.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::pdn(m6_m7_cut_pitch)

# Join the SRAMs' M4 supply pins to the M5 straps over them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::sram_master \
  -halo [lrepeat 4 $::floorplan(macro_halo)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
