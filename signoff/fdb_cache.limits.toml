# Havre-FDB pipe cache partition, rev A: targets of the block implementation specification
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 58,000 cells at the planned miss-CAM depth
cells = 116000

# The partition's share of the 3% static drop per rail; the top holds 1.0%
[limits]
ir_drop_pct = 2.0

# Partitions route to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power
# Added to each SRAM's own Liberty power, which gives about 2.8 mW at 1.05 GHz from its clock
# pin alone, so that every 64x256 counts at no less than the specification's 3 mW
[power]
macro_mw.fakeram7_64x256 = 0.2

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

# Outline at the specification's 62% utilization of the routed cells and SRAMs, about 43,600 um2
[[goal]]
figure = "die_area_um2"
max = 44000
