# Havre-FDB fdb_top rev B sign-off configuration
include = "signoff/fdb_top.limits.toml"
design = "designs/fdb_top.json"

# Rev B is an ECO on rev A's finished top: the same synthesized netlist, with its own layout
[files]
synth = "build/fdb_top/synth.v"
def = "build/fdb_top/revb.def"
gds = "build/fdb_top/revb.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fdb_top_revb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdb_top_revb.shift.sdc"]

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

# The cache of rev B, by its own ECO; home ships as it is in rev A
[[macro]]
name = "fdb_cache"
lef = "build/fdb_cache/views_revb/fdb_cache.lef"
gds = "build/fdb_cache/revb.gds"
lib = { slow = "build/fdb_cache/views_revb/fdb_cache_revb_slow.lib", fast = "build/fdb_cache/views_revb/fdb_cache_revb_fast.lib", typical = "build/fdb_cache/views_revb/fdb_cache_revb_typical.lib" }
report = "build/signoff/fdb_cache_revb/report.json"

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

# Rev B's own target: the pipe interfaces at 55% of the period outside the block
# The locked 40% entry comes first and binds in func, so this entry alone does not hold the
# constraints to 55%. The project's budget check does (make check-revb-budgets).
[[timing.port]]
name = ["pipe*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# Port budgets the project sets: scan ports in func, and every port in shift, at the
# func percentages of each port's own clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["pipe*"]
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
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

# Coverage exclusions: branches no port reaches within the bench's time
[[coverage.exclude]]
module = "fdb_cache_counters"
text = ["count[index] <= sum[16] ? 16'hffff : sum[15:0];"]
reason = "saturation needs 65,536 events of one counter, more than 16,000 cycles at four a cycle, beyond the bench's time budget"

[[coverage.exclude]]
module = "fdb_home_counters"
text = ["count[n] <= sum[16] ? 16'hffff : sum[15:0];"]
reason = "saturation needs 65,536 events of one counter, more than 16,000 cycles at four a cycle, beyond the bench's time budget"

[[coverage.exclude]]
module = "fdb_home_learn_age"
text = ["seen_sharers[w] = share_error[w] ?", "seen_age[w] = share_error[w] ?"]
reason = "no port can corrupt a sharer and age word: INJECT flips bits of entry words only"

[[coverage.exclude]]
module = "fdb_cache_install"
text = ["read_lane <= first_free[3] ?"]
reason = "lanes 2 and 3 are packet 1's destination and source lookups, so lane 3 is never free while lane 2 is busy"

[[coverage.exclude]]
module = "fdb_cache_install"
text = ["if (!inject_arm) begin"]
reason = "inject_arm is the one-cycle commit pulse, which would have to land in the one cycle an install spends in its data state; the asynchronous ring commit cannot aim at it"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage"]
reason = "asserted asynchronously, released through the ring clock's fdb_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
reason = "asserted asynchronously, released through the core clock's fdb_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_cache*.rst_n", "u_home.rst_n", "u_cache*.ring_rst_n", "u_home.ring_rst_n"]
reason = "the raw resets go on to the partitions, each of which releases them through its own fdb_reset_sync copies, listed and checked in the partition's own configuration"

# The ECO's start and what it keeps
# Only the host pins, their repeaters and the wires of the network strip change.
[frozen]
start = "build/fdb_top/finish.def"
keep = ["ports", "logic", "clock_tree", "outline"]
reason = "rev B moves the host stream pins to the east edge and their repeaters east of the hub buffers, by the specification's rev B ECO"

# The specification's limit on the ECO: cells added or moved at most 3% of the top's standard
# cells in rev A, which are the placed cells less those added plus those removed
[[goal]]
figure = "eco_added_moved_pct"
value = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3
