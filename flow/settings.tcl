# Layout settings for ical

# Common
# ICAL_BUILD, ICAL_NETLIST and ICAL_SDC point a trial run elsewhere.
set ::design ical
set ::platform $::env(FLOW_HOME)/platforms/asap7
set ::build [expr {[info exists ::env(ICAL_BUILD)] && $::env(ICAL_BUILD) ne "" ? $::env(ICAL_BUILD) : "build/ical"}]
set ::netlist [expr {[info exists ::env(ICAL_NETLIST)] && $::env(ICAL_NETLIST) ne "" ? $::env(ICAL_NETLIST) : "build/ical/synth/ical.v"}]
set ::sdc_files [expr {[info exists ::env(ICAL_SDC)] && $::env(ICAL_SDC) ne "" ? $::env(ICAL_SDC) : "constraints/ical_func.sdc"}]
set ::site asap7sc7p5t
set ::sram_master fakeram_256x64
set ::dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG*}

# Floorplan
set ::floorplan(utilization) 0.54
set ::floorplan(aspect) 1.3
set ::floorplan(box) {196.56 151.2}
set ::floorplan(core_margin) 2.16
set ::floorplan(tap_distance) 25
set ::floorplan(macro_halo) 2.16
set ::floorplan(sram_channel) 10.0
set ::floorplan(sram_channel_min) 8.0
set ::floorplan(sram_gap) 4.32
set ::floorplan(sram_orient) {MY R0 MY R0}
set ::floorplan(axi_strip) 8.64
set ::floorplan(corner_width) 21.6
set ::floorplan(estimator_band) 0.12
set ::floorplan(notch_clearance) 0.1
set ::floorplan(notch_pin_inset) 0.2
set ::floorplan(corner_pins) 2.4
set ::floorplan(pin_length) 0.192
set ::floorplan(pin_layer_h) M4
set ::floorplan(pin_layer_v) M5
set ::floorplan(top_signal_layer) M7

# Power grid
set ::pdn(m5_width) 0.12
set ::pdn(m5_pitch) 5.4
set ::pdn(m5_offset) 0.3
set ::pdn(m6_width) 0.288
set ::pdn(m6_pitch) 5.4
set ::pdn(m6_offset) 0.513
set ::pdn(m7_width) 0.544
set ::pdn(m7_pitch) 10.8
set ::pdn(m7_offset) 2.7
set ::pdn(m6_m7_cut_pitch) 0.08

# Scan
set ::scan(flop_map) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set ::scan(chains) 16
set ::scan(max_length) 750
set ::scan(aclk_chain) 15
set ::scan(and_master) AND2x2
set ::scan(band) 5.4

# Lanes
set ::lanes(register_pattern) {^lanes\[([0-9]+)\]\.u_lane\.([^[$]*)_([0-9]+)(?:\[([0-9]+)\])?}
set ::lanes(register_master) {^(SDFH|DFFHQN)x}
set ::lanes(sequential_master) {^(SDF|DFF|DHL|DLL|ICG)}
set ::lanes(register_slack) 1.1
set ::lanes(region_type) EXCLUSIVE
set ::lanes(register_status) FIRM

# Placement
set ::place(density) 0.62
set ::place(clock_wire_layer) M5
set ::place(layer_adjustment) 0.25
set ::place(port_buffer) BUFx2_ASAP7_75t_R
set ::place(unbuffered_ports) {clk aclk}

# Timing margins
# With the fitted wire values and no sign-off aim, the stages before routing
# read setup 6 to 26 ps below the extracted wires of the same layout and
# hold 1 to 3 ps above them (runs/power-recovery.rst). They repair to small
# margins, and the ECO repairs on the extracted wires to the margins that
# release 1.1 keeps for the chip (25 ps of setup at SS, 8 ps of hold at FF)
# with a few picoseconds more for the routes that it changes.
set ::closure(setup_estimate) 5
set ::closure(setup_routed) 32
set ::closure(hold_tree) 0
set ::closure(hold_estimate) 8
set ::closure(hold_routed) 9
set ::closure(setup_recovery) 20
set ::closure(slew_recovery) 60

# Clock tree, routing and ECO
# Sign-off reads slews on extracted wires, about a tenth above the estimates
# that the repairs see, so the repairs keep that much in hand.
set ::backend(slew_margin) 15
set ::backend(cap_margin) 10
