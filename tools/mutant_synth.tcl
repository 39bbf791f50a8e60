# Synthesis of one module of a copy of the RTL, for a mutant's proof
# (make mutant-426). Only the RVT slow-corner cells are read; the proof
# needs a gate netlist of the copy, not a timed one.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(MUTANT_THREADS)
foreach group {INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz
               OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_register_policy keep
set_keep_registers

read_rtl -top $::env(MUTANT_TOP) {*}[split [string trim $::env(MUTANT_RTL)]]
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *u_cell]
if {[llength $gates]} {
    set_dont_touch $gates
}
create_clock -name clock -period 1000 [get_ports clock]
synthesize -effort low
write_netlist -flat $::env(MUTANT_OUT)
