# Havre-FDB fdb_cache rev B sign-off configuration
include = "signoff/fdb_cache.limits.toml"
design = "designs/fdb_cache.json"

# Rev B is an ECO on rev A's finished cache: the same synthesized netlist, with its own layout
[files]
synth = "build/fdb_cache/synth.v"
def = "build/fdb_cache/revb.def"
gds = "build/fdb_cache/revb.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fdb_cache_revb.func.sdc"]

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
# Rev B's pipe request inputs at 62%, so that the top meets 55% outside the block
[[timing.port]]
name = ["pipe_req_*"]
modes = ["func"]
input_pct = [0, 62]
output_pct = [0, 58]

[[timing.port]]
name = ["pipe*"]
input_pct = [0, 58]
output_pct = [0, 58]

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

# A scan input changes no earlier than 30 ps after the mean clock arrival, since the top's port
# buffer, band repeater and 167 um of wire take at least that at the fast corner (the SDC's scan
# budgets give the derivation)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [3.2, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The bench builds the whole top, so it also needs home's SRAM models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Coverage exclusions: branches no port reaches within the bench's time
[[coverage.exclude]]
module = "fdb_cache_counters"
text = ["count[index] <= sum[16] ? 16'hffff : sum[15:0];"]
reason = "saturation needs 65,536 events of one counter, more than 16,000 cycles at four a cycle, beyond the bench's time budget"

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
scheme = "synchroniser"
from = ["u_ring.automatic_pending", "u_ring.commit_acknowledge", "u_ring.commit_request", "u_ring.status_acknowledge", "u_ring.status_request"]
reason = "request and acknowledge bits of the ring node's four-phase handshakes, each through a two-flop fdb_sync_bit"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ring.stage"]
reason = "asserted asynchronously, released through the ring clock's fdb_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.stage", "u_reset_inv_ready.stage", "u_reset_ready.stage"]
reason = "asserted asynchronously, released through the core clock's fdb_reset_sync copies"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold"]
to = ["u_ring.count_copy"]
reason = "counter snapshot held still while the status request is up; the ring side loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_snapshot", "u_ring.commit_automatic"]
to = ["u_ring.config_copy", "u_ring.automatic_pending", "u_ring.config_loaded"]
reason = "configuration snapshot and its automatic flag, held still while the commit request is up; the core side loads them only on the synchronized request"

# The ECO's start and what it keeps
# Only the hold buffers on the pipe request inputs change: they are removed, and hold repair on
# extracted wires puts back what the fast corner needs.
[frozen]
start = "build/fdb_cache/finish.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "rev B takes the hold buffers off the pipe request inputs, so that the top meets the specification's 55% pipe budget of rev B"

# The specification's limit on the ECO: cells added or moved at most 3% of the cache's standard
# cells in rev A, which are the placed cells less those added plus those removed
[[goal]]
figure = "eco_added_moved_pct"
value = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3
