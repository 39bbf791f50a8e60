# ical scan shift mode

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name aclk -period 5000 [get_ports aclk]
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
# Hold scan_en high so that every scan flop takes its chain input and every
# clock gate is open, as the tester shifts.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# clk: converter samples and corrected samples
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -min 0 [get_ports {adc_data* adc_ph0* adc_valid}]
set_input_delay {*}$clk_outside -max 2000 [get_ports {adc_data* adc_ph0* adc_valid}]
set_output_delay {*}$clk_outside -min 0 [get_ports {ddc_data* ddc_valid}]
set_output_delay {*}$clk_outside -max 2000 [get_ports {ddc_data* ddc_valid}]

# clk: scan chains 0 to 14
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -max 2000 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -max 2000 [get_ports $clk_scan_out]

# aclk: AXI4-Lite
set aclk_outside [at_mean_arrival aclk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_input_delay {*}$aclk_outside -max 2000 $axi_inputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs
set_output_delay {*}$aclk_outside -max 2000 $axi_outputs

# aclk: scan chain 15
set_input_delay {*}$aclk_outside -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$aclk_outside -max 2000 [get_ports {scan_in[15]}]
set_output_delay {*}$aclk_outside -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$aclk_outside -max 2000 [get_ports {scan_out[15]}]

# Asynchronous resets
# rst_n and s_axi_aresetn only reach the asynchronous clears of their reset
# synchronizers, which release on their own clock. Bound the assertion to one
# core cycle whatever the clock tree adds, as in functional mode.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]

# Removal at the synchronizers' first stage is resolved by the second stage,
# so the reset inputs need no hold check.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
