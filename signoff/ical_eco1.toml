include = "signoff/ical_eco1.limits.toml"
# Functional ECO 1 on release 1.1: the patched copy of the sources that
# make eco1-src writes, and the layout of the ECO stage on release 1.1's
# routed database
design = "eco/design.json"
# aclk is divided from the source of clk, and every aclk edge is a clk edge.
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/ical_eco1/synth/ical.v"
def = "build/ical_eco1/eco.def"
gds = "build/ical_eco1/eco.gds"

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
# Release 1.1's routed layout (make eco in the release's own build). The
# except list names the 106 start cells that the patch removes (the old
# select-stage multiplexers and control of the estimator, and six buffers
# that only they loaded) and the three flops of the new lane index, which
# join a leaf of the clock tree. The list was printed by
# scripts/eco_changes.py, and make eco1-changes checks it against the
# layouts.
[frozen]
start = "build/ical/eco.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch removes the old select-stage logic of the estimator and the buffers that only it loaded, and its three new flops join the clock tree"
except = [
    "load_slew12649",
    "load_slew12703",
    "load_slew12705",
    "rebuffer15299",
    "rebuffer16090",
    "rebuffer16091",
    "u_estimator._08488_",
    "u_estimator._08489_",
    "u_estimator._08490_",
    "u_estimator._08491_",
    "u_estimator._08492_",
    "u_estimator._08494_",
    "u_estimator._08495_",
    "u_estimator._08497_",
    "u_estimator._08498_",
    "u_estimator._08500_",
    "u_estimator._08501_",
    "u_estimator._08503_",
    "u_estimator._08504_",
    "u_estimator._08506_",
    "u_estimator._08507_",
    "u_estimator._08509_",
    "u_estimator._08510_",
    "u_estimator._08512_",
    "u_estimator._08513_",
    "u_estimator._08514_",
    "u_estimator._08515_",
    "u_estimator._08517_",
    "u_estimator._10253_",
    "u_estimator._10330_",
    "u_estimator._10673_",
    "u_estimator._10674_",
    "u_estimator._10675_",
    "u_estimator._10676_",
    "u_estimator._10677_",
    "u_estimator._10679_",
    "u_estimator._10680_",
    "u_estimator._10682_",
    "u_estimator._10683_",
    "u_estimator._10685_",
    "u_estimator._10686_",
    "u_estimator._10688_",
    "u_estimator._10689_",
    "u_estimator._10691_",
    "u_estimator._10692_",
    "u_estimator._10694_",
    "u_estimator._10695_",
    "u_estimator._10697_",
    "u_estimator._10698_",
    "u_estimator._10700_",
    "u_estimator._10701_",
    "u_estimator._10703_",
    "u_estimator._10704_",
    "u_estimator._10706_",
    "u_estimator._10707_",
    "u_estimator._10709_",
    "u_estimator._10710_",
    "u_estimator._10712_",
    "u_estimator._10713_",
    "u_estimator._10715_",
    "u_estimator._10716_",
    "u_estimator._10717_",
    "u_estimator._10719_",
    "u_estimator._10721_",
    "u_estimator._10722_",
    "u_estimator._10724_",
    "u_estimator._10725_",
    "u_estimator._10727_",
    "u_estimator._10728_",
    "u_estimator._10730_",
    "u_estimator._10731_",
    "u_estimator._10733_",
    "u_estimator._10734_",
    "u_estimator._10736_",
    "u_estimator._10737_",
    "u_estimator._10739_",
    "u_estimator._10740_",
    "u_estimator._10742_",
    "u_estimator._10743_",
    "u_estimator._10745_",
    "u_estimator._10746_",
    "u_estimator._10748_",
    "u_estimator._10749_",
    "u_estimator._10751_",
    "u_estimator._10752_",
    "u_estimator._10754_",
    "u_estimator._10755_",
    "u_estimator._10757_",
    "u_estimator._10758_",
    "u_estimator._10760_",
    "u_estimator._10762_",
    "u_estimator._10763_",
    "u_estimator._10765_",
    "u_estimator._10830_",
    "u_estimator._10832_",
    "u_estimator._10943_",
    "u_estimator._10945_",
    "u_estimator._10946_",
    "u_estimator._10947_",
    "u_estimator._10948_",
    "u_estimator._10949_",
    "u_estimator._10950_",
    "u_estimator._10952_",
    "u_estimator._11368_",
    "u_estimator._11370_",
    "u_estimator._11372_",
    "u_estimator.take_index[0]$_SDFFE_PP0P_",
    "u_estimator.take_index[1]$_SDFFE_PP0P_",
    "u_estimator.take_index[2]$_SDFFE_PP0P_"
]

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
