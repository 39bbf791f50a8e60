# ical functional mode

# Clocks
create_clock -name clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name aclk -period 1777.778 [get_ports aclk]
set_clock_uncertainty -setup 53 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The statistics SRAM has a typical view only, so its own delays get a wide
# derate to cover the slow and fast corners.
set_timing_derate -early -cell_delay 0.70 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.50 [get_lib_cells */fakeram_256x64]

# Mode
# Hold scan_en low so that every scan mux passes functional data, the clock
# gates follow their enables and scan_out stays at 0.
set_case_analysis 0 [get_ports scan_en]

# Scan ports
# The chains are stitched after the first placement, so scan_in reads nothing
# in the synthesized netlist, and the bound below is set only once it does.
# scan_out is held at 0 by the case above.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
    # With scan_en low no flop takes its chain input, but the timer still
    # checks scan_in at the scan pins. The interface gives these ports no
    # budget in this mode, so bound them like the reset inputs instead.
    set_max_delay 889 -ignore_clock_latency -from [get_ports scan_in*]
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# clk: converter samples
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -min 0 [get_ports {adc_data* adc_ph0* adc_valid}]
set_input_delay {*}$clk_outside -max 310 [get_ports {adc_data* adc_ph0* adc_valid}]

# clk: corrected samples
set_output_delay {*}$clk_outside -min 0 [get_ports {ddc_data* ddc_valid}]
set_output_delay {*}$clk_outside -max 400 [get_ports {ddc_data* ddc_valid}]

# aclk: AXI4-Lite
set aclk_outside [at_mean_arrival aclk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_input_delay {*}$aclk_outside -max 890 $axi_inputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs
set_output_delay {*}$aclk_outside -max 890 $axi_outputs

# Asynchronous resets
# rst_n and s_axi_aresetn only reach the asynchronous clears of their reset
# synchronizers, which release on their own clock. Bound the assertion to one
# core cycle whatever the clock tree adds.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]

# Removal at the synchronizers' first stage is resolved by the second stage,
# so the reset inputs need no hold check.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
