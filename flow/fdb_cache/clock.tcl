# fdb_cache clock tree

set sram_clock_pin clk

# SLVT tree of BUFx12 and BUFx16f
# An LVT BUFx12 tree with clusters of 32 sinks within 60 um gave 61.1 ps of skew at the slow
# corner once the side queue's rows and the 619-row outline came in (fdb_cache-r23). SLVT
# buffers and clusters of 24 within 40 um gave 40.2 ps, and the tree's 1,800 buffers are a small
# part of the SLVT share.
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_max_skew 40

# Target latency
# The top's budget is 640 ps from the block pin, with about 250 ps for its trunk, so the
# partition's tree must stay near 350 ps. The cache aims lower, since it is 225 um wide.
set clock_target_latency 300

# Hold margin against the 4 to 6 ps that hold inside a block loses in flat timing
set hold_margin 6

# Hold buffers to take back after routing
# The input registers' hold buffers were stacked on estimated wires. In fdb_cache-r25 the pipe and
# fill inputs kept 32 to 41 ps of hold slack at the fast corner with 0.1 to 0.7 ps of setup, so the
# route stage reworks every setup path under the 5 ps that it aims at, not only failing ones.
set hold_rework_slack 5
