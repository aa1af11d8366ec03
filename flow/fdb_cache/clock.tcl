# fdb_cache clock tree

set sram_clock_pin clk

# BUFx12 tree
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 32
set clock_cluster_diameter 60
set clock_max_skew 40

# Target latency
# The top's budget is 640 ps from the block pin, with about 250 ps for its trunk, so the
# partition's tree must stay near 350 ps. The cache aims lower, since it is 225 um wide.
set clock_target_latency 300

# Hold margin against the 4 to 6 ps that hold inside a block loses in flat timing
set hold_margin 6
