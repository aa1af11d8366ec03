# fdb_cache settings

set macros {fakeram7_64x256}

# Outline
# Four caches and three channels of 12 um make the 1,036 um north row of a die near 3:1, so a
# cache is 250 um wide. The height gives 62% utilization once the synthesized cells have grown
# by scan, hold repair, the clock tree and timing repair.
set die_width 250.0
set utilization 0.62
set area_growth 1.25
set core_margin 2.16

# Scan chains by clock domain, in port order: scan_in[0] to [18] on clk, [19] on ring_clk
set scan_chains {clk 19 ring_clk 1}

# Synchronizer first stages, on which no chain may end
# The database escapes the brackets of flattened names.
set sync_first_stage {*_sync.stage\\\[0\\\]*}

# Placement
# Spread the cells over the whole core, since a density above the utilization left the
# corners empty and crowded the middle for routing.
set place_density 0.64

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Slew limit at the output ports, in ps
# The top's port buffer or repeater stands a few microns past each pin, so the port is held 40 ps
# under the kit's 320 ps pin limit.
set output_port_slew 280
