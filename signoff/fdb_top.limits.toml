# Havre-FDB top level, rev A: targets of the block implementation specification
kind = "block"
kit = "asap7"

# Ceiling: twice the top's own planned 31,000 cells (the partitions are hardened blocks here)
cells = 62000

# The top's share of the 3% static drop per rail; each partition holds 2.0%
[limits]
ir_drop_pct = 1.0

# Top level routes to M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Core clock, 1.05 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.030]

# Configuration ring clock, 250 MHz, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Pipe lookup interfaces, 40% of the period outside the block
[[timing.port]]
name = ["pipe*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Host command and notification streams, 50%
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Configuration ring, 45% of the ring clock's period
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Driver and load at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Two packets per pipe per cycle on all four pipes, in the workload's all-hit window
[[goal]]
figure = "bench_hit_packets_per_kcycle"
min = 8000

# A hit returns within 7 cycles without contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

# Outline near 3:1 with every partition at the specification's 62% utilization, channels
# of at most 12 um, the network strip and the edge margins: about 1,050 x 355 um
[[goal]]
figure = "die_area_um2"
max = 373000
