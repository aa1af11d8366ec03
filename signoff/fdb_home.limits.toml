# Havre-FDB home partition, rev A: targets of the block implementation specification
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 62,000 cells
cells = 124000

# The partition's share of the 3% static drop per rail; the top holds 1.0%
[limits]
ir_drop_pct = 2.0

# Partitions route to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Assumed SRAM power
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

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
