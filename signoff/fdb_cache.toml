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

# Port budgets, derived from the top's timing (the derivation stands above each budget in the SDC)
[[timing.port]]
name = ["pipe*"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["req_*"]
input_pct = [0, 65]
output_pct = [0, 80]

[[timing.port]]
name = ["fill_*", "inv_*"]
input_pct = [0, 70]
output_pct = [0, 80]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
