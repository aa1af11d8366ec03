# fdb_home settings

set macros {fakeram_256x128 fakeram_256x64}

# Outline
# Home fills the south row of the 1,050 um die under the caches, less the 7 um end margins, so
# it is 1,036 um wide. The height gives 62% utilization once the synthesized cells have grown by
# scan, hold repair, the clock tree and timing repair.
set die_width 1036.0
set utilization 0.62
set area_growth 1.25
set core_margin 2.16

# Scan chains by clock domain, in port order: scan_in[0] to [24] on clk, [25] on ring_clk
set scan_chains {clk 25 ring_clk 1}
# Instance names keep the netlist's escaped brackets, so the pattern matches them literally
set sync_first_stage {*_sync.stage\\\[0\\\]*}

# Placement
set place_density 0.70

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Slew limit at the output ports, in ps
# The top's port buffer or repeater stands a few microns past each pin, so the port is held 40 ps
# under the kit's 320 ps pin limit.
set output_port_slew 280
