include = "signoff/ical_eco1.limits.toml"
# Functional ECO 1 on release 1.1: the patched copy of the sources that
# make eco1-src writes, and the layout of the ECO stage on release 1.1's
# routed database
design = "eco/design.json"
# aclk is divided from the source of clk, and every aclk edge is a clk edge.
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/ical_eco1/synth/ical.v"
def = "build/ical_eco1/eco1.def"
gds = "build/ical_eco1/eco1.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[rebuilt]]
committed = "views/eco1/ical.lef"
built = "build/ical_eco1/views/ical.lef"

[[rebuilt]]
committed = "views/eco1/ical_slow.lib"
built = "build/ical_eco1/views/ical_slow.lib"

[[rebuilt]]
committed = "views/eco1/ical_fast.lib"
built = "build/ical_eco1/views/ical_fast.lib"

# The ECO's start and what it keeps
# Release 1.1's routed layout (make eco in the release's own build). The new
# cells of the patch and the start cells that it removes are listed under
# except once the first run has named them.
[frozen]
start = "build/ical/eco.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# Goals of the ECO, set before its first layout run
# The router's netlist update, tried on release 1.1's database with the
# patched netlist, built 202 cells (199 gates, of them 2 ties, and the 3
# flops of the new lane index) and took out 117 gates (the 96 multiplexer
# cells of the select stage's lanes and 21 of the control), and 419 nets
# changed pins. cells_added leaves 48 cells for buffers that the repairs may
# add on the new nets. cells_removed leaves 13 for dead buffers behind the
# removed gates. nets_rerouted allows for the 419 nets, the scan stitch of
# the three new flops, and neighbours that the router moves to make room.
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 130

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800

[[mode]]
name = "func"
sdc = ["constraints/ical_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ical_shift.sdc"]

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
