include = "signoff/ical_eco2.limits.toml"
# Functional ECO 2 on release 1.2: the patched copy of the sources that
# make eco2-src writes, and the layout of the ECO stage on release 1.2's
# routed database
design = "eco/eco2/design.json"
# aclk is divided from the source of clk, and every aclk edge is a clk edge.
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/ical_eco2/synth/ical.v"
def = "build/ical_eco2/eco.def"
gds = "build/ical_eco2/eco.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[rebuilt]]
committed = "views/eco2/ical.lef"
built = "build/ical_eco2/views/ical.lef"

[[rebuilt]]
committed = "views/eco2/ical_slow.lib"
built = "build/ical_eco2/views/ical_slow.lib"

[[rebuilt]]
committed = "views/eco2/ical_fast.lib"
built = "build/ical_eco2/views/ical_fast.lib"

# The ECO's start and what it keeps
# Release 1.2's routed layout (make eco1). The except list names the eight
# start cells of the AXI slave's accept states that the patch replaces. The
# ECO adds no flop. The list was printed by scripts/eco_changes.py, and make
# eco2-changes checks it against the layouts.
[frozen]
start = "build/ical_eco1/eco.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch rebuilds the logic of the AXI slave's accept states and removes the gates that only the old logic used"
except = [
    "u_axi._163_",
    "u_axi._201_",
    "u_axi._203_",
    "u_axi._206_",
    "u_axi._212_",
    "u_axi._222_",
    "u_axi._223_",
    "u_axi._226_"
]

# Goals of the ECO, set before its first layout run
# The router's netlist update, tried on release 1.2's database with the
# patched netlist, built 64 cells and took out 33, and 156 nets changed
# pins. cells_added leaves 36 cells for the hold buffers at the SRAM inputs
# and buffers that the repairs may add on the new nets. cells_removed
# leaves 17 for dead buffers behind the removed gates. The faster flavours
# on the SRAM's input paths, tried on the same database with the check
# derate, took 90 cells to restore 106 inputs to 30 ps of setup slack, and
# cells_resized leaves room for the 32 ps margin of the ECO stage.
# nets_rerouted allows for the 156 nets, the nets of the hold buffers, and
# neighbours that the router moves to make room. A flavour swap keeps every
# pin, so its nets are not routed again. The goals stand as set, though
# the patched netlist now starts from the layout's own netlist, whose
# update built 18 cells, took out 8 and changed the pins of 44 nets.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 130

[[goal]]
figure = "nets_rerouted"
max = 300
[[mode]]
name = "func"
sdc = ["constraints/ical_func.sdc", "constraints/ical_sram_checks.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ical_shift.sdc", "constraints/ical_sram_checks.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
reason = "asynchronous resets, each into synchronizers that assert at once and release on the second edge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and output gates are added by the layout flow after synthesis"

[power]
# Written by scripts/feed_points.py from the routed DEF
sources.VDD = [["M7", 10.26, 91.8], ["M7", 10.26, 113.4], ["M7", 10.26, 135.0], ["M7", 21.06, 91.8], ["M7", 21.06, 113.4], ["M7", 21.06, 135.0], ["M7", 31.86, 91.8], ["M7", 31.86, 113.4], ["M7", 31.86, 135.0], ["M7", 42.66, 91.8], ["M7", 42.66, 113.4], ["M7", 42.66, 135.0], ["M7", 53.46, 91.8], ["M7", 53.46, 113.4], ["M7", 53.46, 135.0], ["M7", 64.26, 91.8], ["M7", 64.26, 113.4], ["M7", 64.26, 135.0], ["M7", 75.06, 91.8], ["M7", 75.06, 113.4], ["M7", 75.06, 135.0], ["M7", 85.86, 91.8], ["M7", 85.86, 113.4], ["M7", 85.86, 135.0], ["M7", 96.66, 91.8], ["M7", 96.66, 113.4], ["M7", 96.66, 135.0], ["M7", 107.46, 5.4], ["M7", 107.46, 27.0], ["M7", 107.46, 48.6], ["M7", 107.46, 70.2], ["M7", 107.46, 91.8], ["M7", 107.46, 113.4], ["M7", 107.46, 135.0], ["M7", 118.26, 5.4], ["M7", 118.26, 27.0], ["M7", 118.26, 48.6], ["M7", 118.26, 70.2], ["M7", 118.26, 91.8], ["M7", 118.26, 113.4], ["M7", 118.26, 135.0], ["M7", 129.06, 5.4], ["M7", 129.06, 27.0], ["M7", 129.06, 48.6], ["M7", 129.06, 70.2], ["M7", 129.06, 91.8], ["M7", 129.06, 113.4], ["M7", 129.06, 135.0], ["M7", 139.86, 5.4], ["M7", 139.86, 27.0], ["M7", 139.86, 48.6], ["M7", 139.86, 70.2], ["M7", 139.86, 91.8], ["M7", 139.86, 113.4], ["M7", 139.86, 135.0], ["M7", 150.66, 5.4], ["M7", 150.66, 27.0], ["M7", 150.66, 48.6], ["M7", 150.66, 70.2], ["M7", 150.66, 91.8], ["M7", 150.66, 113.4], ["M7", 150.66, 135.0], ["M7", 161.46, 5.4], ["M7", 161.46, 27.0], ["M7", 161.46, 48.6], ["M7", 161.46, 70.2], ["M7", 161.46, 91.8], ["M7", 161.46, 113.4], ["M7", 161.46, 135.0], ["M7", 172.26, 5.4], ["M7", 172.26, 27.0], ["M7", 172.26, 48.6], ["M7", 172.26, 70.2], ["M7", 172.26, 91.8], ["M7", 172.26, 113.4], ["M7", 172.26, 135.0], ["M7", 183.06, 5.4], ["M7", 183.06, 27.0], ["M7", 183.06, 48.6], ["M7", 183.06, 70.2], ["M7", 183.06, 91.8], ["M7", 183.06, 113.4], ["M7", 183.06, 135.0], ["M7", 193.86, 5.4], ["M7", 193.86, 27.0], ["M7", 193.86, 48.6], ["M7", 193.86, 70.2], ["M7", 193.86, 91.8], ["M7", 193.86, 113.4], ["M7", 193.86, 135.0]]
sources.VSS = [["M7", 4.86, 81.0], ["M7", 4.86, 102.6], ["M7", 4.86, 124.2], ["M7", 4.86, 145.8], ["M7", 15.66, 81.0], ["M7", 15.66, 102.6], ["M7", 15.66, 124.2], ["M7", 15.66, 145.8], ["M7", 26.46, 81.0], ["M7", 26.46, 102.6], ["M7", 26.46, 124.2], ["M7", 26.46, 145.8], ["M7", 37.26, 81.0], ["M7", 37.26, 102.6], ["M7", 37.26, 124.2], ["M7", 37.26, 145.8], ["M7", 48.06, 81.0], ["M7", 48.06, 102.6], ["M7", 48.06, 124.2], ["M7", 48.06, 145.8], ["M7", 58.86, 81.0], ["M7", 58.86, 102.6], ["M7", 58.86, 124.2], ["M7", 58.86, 145.8], ["M7", 69.66, 81.0], ["M7", 69.66, 102.6], ["M7", 69.66, 124.2], ["M7", 69.66, 145.8], ["M7", 80.46, 81.0], ["M7", 80.46, 102.6], ["M7", 80.46, 124.2], ["M7", 80.46, 145.8], ["M7", 91.26, 81.0], ["M7", 91.26, 102.6], ["M7", 91.26, 124.2], ["M7", 91.26, 145.8], ["M7", 102.06, 16.2], ["M7", 102.06, 37.8], ["M7", 102.06, 59.4], ["M7", 102.06, 81.0], ["M7", 102.06, 102.6], ["M7", 102.06, 124.2], ["M7", 102.06, 145.8], ["M7", 112.86, 16.2], ["M7", 112.86, 37.8], ["M7", 112.86, 59.4], ["M7", 112.86, 81.0], ["M7", 112.86, 102.6], ["M7", 112.86, 124.2], ["M7", 112.86, 145.8], ["M7", 123.66, 16.2], ["M7", 123.66, 37.8], ["M7", 123.66, 59.4], ["M7", 123.66, 81.0], ["M7", 123.66, 102.6], ["M7", 123.66, 124.2], ["M7", 123.66, 145.8], ["M7", 134.46, 16.2], ["M7", 134.46, 37.8], ["M7", 134.46, 59.4], ["M7", 134.46, 81.0], ["M7", 134.46, 102.6], ["M7", 134.46, 124.2], ["M7", 134.46, 145.8], ["M7", 145.26, 16.2], ["M7", 145.26, 37.8], ["M7", 145.26, 59.4], ["M7", 145.26, 81.0], ["M7", 145.26, 102.6], ["M7", 145.26, 124.2], ["M7", 145.26, 145.8], ["M7", 156.06, 16.2], ["M7", 156.06, 37.8], ["M7", 156.06, 59.4], ["M7", 156.06, 81.0], ["M7", 156.06, 102.6], ["M7", 156.06, 124.2], ["M7", 156.06, 145.8], ["M7", 166.86, 16.2], ["M7", 166.86, 37.8], ["M7", 166.86, 59.4], ["M7", 166.86, 81.0], ["M7", 166.86, 102.6], ["M7", 166.86, 124.2], ["M7", 166.86, 145.8], ["M7", 177.66, 16.2], ["M7", 177.66, 37.8], ["M7", 177.66, 59.4], ["M7", 177.66, 81.0], ["M7", 177.66, 102.6], ["M7", 177.66, 124.2], ["M7", 177.66, 145.8], ["M7", 188.46, 16.2], ["M7", 188.46, 37.8], ["M7", 188.46, 59.4], ["M7", 188.46, 81.0], ["M7", 188.46, 102.6], ["M7", 188.46, 124.2], ["M7", 188.46, 145.8]]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, and the interface ignores the two low address bits"
