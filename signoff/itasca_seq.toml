# Itasca-SEQ sign-off configuration; the limits come from the specification
include = "signoff/itasca_seq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final/itasca_seq.def"
gds = "build/flow/final/itasca_seq.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/itasca_seq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itasca_seq.shift.sdc"]

# Memories with the project's replace-on-write model
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Power
[power]
workload = "test=workload"
