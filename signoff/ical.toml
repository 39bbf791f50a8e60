include = "signoff/ical.limits.toml"
design = "design.json"
# aclk is divided from the source of clk, and every aclk edge is a clk edge.
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/ical/synth/ical.v"
def = "build/ical/final.def"
gds = "build/ical/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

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
