# Havre-FDB fdb_home sign-off configuration
include = "signoff/fdb_home.limits.toml"
design = "designs/fdb_home.json"

[files]
synth = "build/fdb_home/synth.v"
def = "build/fdb_home/finish.def"
gds = "build/fdb_home/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fdb_home.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdb_home.shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
