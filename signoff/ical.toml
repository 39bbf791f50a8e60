include = "signoff/ical.limits.toml"
design = "design.json"

[files]
synth = "build/ical/synth/ical.v"
def = "build/ical/final/ical.def"
gds = "build/ical/final/ical.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ical_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ical_shift.sdc"]
