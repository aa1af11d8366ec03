# Havre-FDB fdb_home sign-off configuration
include = "signoff/fdb_home.limits.toml"
design = "designs/fdb_home.json"
# Twice the command's time-outs: home's functional timing run at the slow corner, the longest of
# its runs, passed its 60 minutes in the clean-checkout run signoff-r6
patience = 2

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

# Port budgets, derived from the top's timing (the derivation stands above each budget in the SDC)
[[timing.port]]
name = ["req_*"]
input_pct = [2.2, 70]
output_pct = [0, 70]

[[timing.port]]
name = ["fill_*", "inv_*"]
input_pct = [2.2, 65]
output_pct = [0, 70]

[[timing.port]]
name = ["host_cmd_*", "host_ntf_tvalid", "host_ntf_tdata*", "host_ntf_tlast"]
input_pct = [10.5, 80]
output_pct = [10.5, 80]

[[timing.port]]
name = ["host_ntf_tready"]
input_pct = [10.5, 72]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_pct = [0, 70]
output_pct = [0, 70]

# A scan input changes no earlier than 15 ps after the mean clock arrival, since the top's buffer
# beside each south pin takes at least that at the fast corner (the SDC's scan budgets give the
# derivation)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [1.6, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The bench builds the whole top, so it also needs the caches' SRAM model
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Coverage exclusions: branches no port reaches within the bench's time
[[coverage.exclude]]
module = "fdb_home_counters"
text = ["count[n] <= sum[16] ? 16'hffff : sum[15:0];"]
reason = "saturation needs 65,536 events of one counter, more than 16,000 cycles at four a cycle, beyond the bench's time budget"

[[coverage.exclude]]
module = "fdb_home_learn_age"
text = ["seen_sharers[w] = share_error[w] ?", "seen_age[w] = share_error[w] ?"]
reason = "no port can corrupt a sharer and age word: INJECT flips bits of entry words only"


# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.automatic_pending", "u_ring_node.commit_acknowledge", "u_ring_node.commit_request", "u_ring_node.status_acknowledge", "u_ring_node.status_request"]
reason = "request and acknowledge bits of the ring node's four-phase handshakes, each through a two-flop fdb_sync_bit"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage"]
reason = "asserted asynchronously, released through the ring clock's fdb_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["g_shard[*].u_ready_reset_sync.stage", "u_host_ready_reset_sync.stage", "u_reset_sync.stage"]
reason = "asserted asynchronously, released through the core clock's fdb_reset_sync copies, one for each shard's request ready and one for the host command ready"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.status_hold"]
to = ["u_ring_node.count_copy"]
reason = "counter snapshot held still while the status request is up; the ring side loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_snapshot", "u_ring_node.commit_automatic"]
to = ["u_ring_node.config_copy", "u_ring_node.automatic_pending", "u_ring_node.config_loaded"]
reason = "configuration snapshot and its automatic flag, held still while the commit request is up; the core side loads them only on the synchronized request"

# Structure
[[allow]]
what = "unread_input"
names = ["req_data[14]", "req_data[15]", "req_data[92]", "req_data[93]", "req_data[170]", "req_data[171]", "req_data[248]", "req_data[249]"]
reason = "bits 14 and 15 of each shard's 78-bit request slice carry key[1:0], which the shard's own index already gives"
