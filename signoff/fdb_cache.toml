# Havre-FDB fdb_cache sign-off configuration
include = "signoff/fdb_cache.limits.toml"
design = "designs/fdb_cache.json"

[files]
synth = "build/fdb_cache/synth.v"
def = "build/fdb_cache/finish.def"
gds = "build/fdb_cache/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fdb_cache.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdb_cache.shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
