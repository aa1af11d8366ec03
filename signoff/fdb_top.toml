# Havre-FDB fdb_top sign-off configuration
include = "signoff/fdb_top.limits.toml"
design = "designs/fdb_top.json"

[files]
synth = "build/fdb_top/synth.v"
def = "build/fdb_top/finish.def"
gds = "build/fdb_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fdb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdb_top.shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fdb_cache"
lef = "build/fdb_cache/views/fdb_cache.lef"
gds = "build/fdb_cache/final.gds"
lib = { slow = "build/fdb_cache/views/fdb_cache_slow.lib", fast = "build/fdb_cache/views/fdb_cache_fast.lib", typical = "build/fdb_cache/views/fdb_cache_typical.lib" }
report = "build/signoff/fdb_cache/report.json"

[[macro]]
name = "fdb_home"
lef = "build/fdb_home/views/fdb_home.lef"
gds = "build/fdb_home/final.gds"
lib = { slow = "build/fdb_home/views/fdb_home_slow.lib", fast = "build/fdb_home/views/fdb_home_fast.lib", typical = "build/fdb_home/views/fdb_home_typical.lib" }
report = "build/signoff/fdb_home/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Port budgets the project sets: scan ports in func, and every port in shift, at the
# func percentages of each port's own clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["pipe*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["host_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
