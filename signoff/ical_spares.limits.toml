# ical_spares: release 1.2 with spare cells for metal-only changes. The same limits as ical, from the statement of work.
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3                     # static IR drop per rail

[power]
macro_mw.fakeram_256x64 = 2.5       # assumed power of each statistics SRAM

[routing]
top_layer = "M7"                    # signals on M1 to M7; M8 and M9 carry the chip grid

[timing]
max_delay_ns = 0.889                # asynchronous reset input: bounded within one core cycle

# Functional mode: core 1.125 GHz, AXI 562.5 MHz (synchronous, divided from the same source).
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.053]

# Scan shift at 200 MHz on both clock ports.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.053]

# Samples from the abutting retimer.
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.310]

# Corrected samples to the digital down-converter.
[[timing.port]]
name = ["ddc_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

# AXI4-Lite, against aclk.
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# Scan shift: tester budget of 40% of the 5 ns shift period on every timed port.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port, every mode.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_samples_per_cycle"   # FIGURE samples_per_cycle: corrected samples out per core cycle, sustained
min = 8.0

[[goal]]
figure = "throughput_gsps"
value = "bench_samples_per_cycle / period_ns"
min = 8.999

[[goal]]
figure = "bench_max_latency_cycles"  # FIGURE latency_cycles: input register to output register, core cycles
max = 11

[[goal]]
figure = "latency_spread_cycles"     # the latency is fixed: every run measures the same
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline, added at RTL freeze: the L's bounding box at the 54% starting
# utilization of the frozen netlist (196.56 x 151.2 um, 1.3:1, south-west quarter notched).
[[goal]]
figure = "die_area_um2"
max = 29720.0
