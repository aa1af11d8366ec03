# fdb_home functional mode

source /opt/signoff/sdc.tcl

# Clocks
set clk_period 952
set ring_period 4000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test pins
# The layout flow sets flow_sdc and leaves scan_en and test_mode free, so that shift paths
# through the scan muxes and clock gates get hold repair. Sign-off holds them here.
if {![info exists ::flow_sdc]} {
  # Functional mode: no shift, clock gates and reset synchronizers in use
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they take 10% in place of the cells' 5%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# Port budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Request network, from the top's destination registers above each shard
# 70%: each shard captures its request in flops at its pins. Their setup and local wire, the 5%
# derate between the reference register and the flop (about 40 ps) and the hold delay cells that
# the same derate calls for at the fast corner (up to 150 ps at the slow one) need 30%, and the
# top gets 666 ps from its destination register.
set network_in [get_ports {req_valid* req_data*}]
set_input_delay {*}$core -max [expr {0.70 * $clk_period}] $network_in
# The top drives these pins from its destination registers, whose clock to output takes more
# than 20 ps at the fast corner. Counting 20 ps of it spares home's port flops, which sit late in
# the tree at the fast corner, one or two delay cells that the slow corner pays twice over.
set_input_delay {*}$core -min 20 $network_in
# Bits 14 and 15 of each shard's slice carry key[1:0], which the shard's own index already gives,
# so these eight pins have no load. Counted from the reference register, a pin without a load
# becomes an endpoint that nothing checks, so these count from the clock alone.
set unloaded_bits {}
for {set shard 0} {$shard < 4} {incr shard} {
  foreach bit {14 15} { lappend unloaded_bits "req_data\[[expr {$shard * 78 + $bit}]\]" }
}
set_input_delay -clock clk -max [expr {0.70 * $clk_period}] [get_ports $unloaded_bits]
set_input_delay -clock clk -min 0 [get_ports $unloaded_bits]
# 70%: req_ready is a flop ANDed with its shard's own ready reset synchronizer beside the pin,
# well inside the 30% that home keeps, and the top gets 666 ps for the destination's pop, count
# and arbiter logic behind it.
set_output_delay {*}$core -max [expr {0.70 * $clk_period}] [get_ports req_ready*]
set_output_delay {*}$core -min 0 [get_ports req_ready*]

# Fill and invalidate networks, toward the top's source registers
# 70%: the shards drive fills and invalidations from flops at their pins, which sit up to 100 ps
# after the reference register in home's tree, so home keeps 30% with clock to output and the
# top gets 666 ps for the routing logic and load enables of its source register.
set network_out [get_ports {fill_valid* fill_data* inv_valid* inv_data*}]
set_output_delay {*}$core -max [expr {0.70 * $clk_period}] $network_out
set_output_delay {*}$core -min 0 $network_out
# 65%: the ready comes from the source register's ready flop and reset AND, well inside the
# top's 619 ps. In a shard it selects between holding and loading the output register's plain
# flops, which sit up to 100 ps late in home's tree behind the port buffer, so home keeps 35%.
set_input_delay {*}$core -max [expr {0.65 * $clk_period}] [get_ports {fill_ready* inv_ready*}]
# The ready leaves the top's source register through a flop and an AND, over 20 ps at the fast
# corner, as for the request pins.
set_input_delay {*}$core -min 20 [get_ports {fill_ready* inv_ready*}]

# Host streams
# 80%: the top's 50% leaves 476 ps inside the block, and home's pin flops need about 20%, so the
# top's wire gets about 285 ps for the 470 um from the west edge (rev B: the east edge's middle
# third) to the host pins in the middle of home's north edge.
set host_in [get_ports {host_cmd_tvalid host_cmd_tdata* host_cmd_tlast host_ntf_tready}]
set host_out [get_ports {host_cmd_tready host_ntf_tvalid host_ntf_tdata* host_ntf_tlast}]
set_input_delay {*}$core -max [expr {0.80 * $clk_period}] $host_in
# 72%: host_ntf_tready selects between holding and loading the 65 notification output flops.
# With the 5% derate on both clock paths, 30 ps of uncertainty and the flops' setup, that took
# 226 ps after routing (run fdb_home-r10). Those flops are clocked a tree stage early for the
# notification outputs, which took another 20 ps from this path (fdb_home-r17), so home keeps
# 28% and the top's repeaters get 209 ps.
set_input_delay {*}$core -max [expr {0.72 * $clk_period}] [get_ports host_ntf_tready]
# The top's repeaters on each host input take at least 130 ps at the fast corner. Counting
# 100 ps of them keeps home's hold repair from adding delay cells that the slow corner pays
# 2.5 times over.
set_input_delay {*}$core -min 100 $host_in
set_output_delay {*}$core -max [expr {0.80 * $clk_period}] $host_out
# The top's repeaters after each host output take at least 135 ps at the fast corner (run
# fdb_top-r23). Counting 100 ps of them keeps hold repair off the paths from the output flops,
# which are clocked a tree stage early and would otherwise take a delay cell each.
set_output_delay {*}$core -min 100 $host_out

# Configuration ring
# 70% of the ring period: ring_in_ready falls with ring_rst_n through an AND, a path of up to
# 860 ps across home, so home keeps 30% (1.2 ns) and the top's 45% at ring_in leaves 25%
# (1 ns) for its wire to home.
set ring_in [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max [expr {0.70 * $ring_period}] $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max [expr {0.70 * $ring_period}] $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan and test ports
# 60%: the top gives its scan ports 40%, and its port buffer, the repeater in its band and
# the wire across home's row take the other 20%. Chains 0 to 24 shift the clk domain,
# chain 25 ring_clk.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24]}]
set core_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24]}]
set_input_delay {*}$core -max [expr {0.60 * $clk_period}] $core_chains
# The top's buffer beside each south pin takes at least 15 ps at the fast corner (19 ps in
# fdb_top-r14), so a scan input changes no earlier than that
set_input_delay {*}$core -min 15 $core_chains
set_output_delay {*}$core -max [expr {0.60 * $clk_period}] $core_outs
set_output_delay {*}$core -min 0 $core_outs
set_input_delay {*}$ring -max [expr {0.60 * $ring_period}] [get_ports {scan_in[25]}]
set_input_delay {*}$ring -min 15 [get_ports {scan_in[25]}]
set_output_delay {*}$ring -max [expr {0.60 * $ring_period}] [get_ports {scan_out[25]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[25]}]
# The test pins are static in functional use, held by case analysis in sign-off and left free
# in the layout flow. They change at the clock edge here, and shift mode gives them a budget.
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core 0 $test_in
if {[info exists ::flow_sdc]} {
  # The layout flow's free test pins also reach the ring_clk domain, whose period shares no
  # multiple with clk's within reach: bound those paths as a crossing, to one ring period
  set_max_delay $ring_period -ignore_clock_latency -from $test_in -to [get_clocks ring_clk]
  # Test pins to the ring_clk domain: no hold relation between the unrelated clocks
  set_false_path -hold -from $test_in -to [get_clocks ring_clk]
  # The free test pins change no faster than the 10 ns shift clock, and functional sign-off holds
  # them by case analysis: bound their paths to clk registers and ready outputs by the shift
  # period, so that the flow keeps their hold repair without buffering them for 952 ps
  set_max_delay 10000 -from $test_in
  # The top's branch balance of 20 ps can bring a chain input up to 20 ps before home's own
  # reference, and sign-off counts 15 ps of the top's port buffer, so the flow repairs the chain
  # inputs' hold against data 10 ps early. Against 60 ps early, as when the top wired its pins
  # straight to home's (fdb_top-r4), the repair put up to four HB cells on each input and setup
  # then missed at 60% by up to 22.6 ps (fdb_home-r17).
  set_input_delay {*}$core -min -10 $core_chains
  # The ring inputs' hold read -10.3 ps at the fast corner in flat timing (run flat_timing-r2),
  # where home alone kept +8.8 ps and the top on home's views +4.0 ps. The flow repairs them
  # against data 20 ps early, and sign-off keeps 0.
  set_input_delay {*}$ring -min -20 $ring_in
}

# Crossings between clk and ring_clk
# The ring node's commit and status handshakes cross through two-flop synchronizers. The
# configuration copy, commit flag and counter copy that they qualify stay stable while the
# handshake crosses.
set ring_to_core [get_pins {*u_commit_request_sync.stage[0]*/D *u_status_acknowledge_sync.stage[0]*/D *.config_copy[*/D *.config_loaded$*/D *.automatic_pending$*/D}]
set core_to_ring [get_pins {*u_commit_acknowledge_sync.stage[0]*/D *u_automatic_sync.stage[0]*/D *u_status_request_sync.stage[0]*/D *.count_copy[*/D}]
# Ring to core: one clk period, which the two-flop handshake behind the data covers
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
# Ring to core: no hold relation between the unrelated clocks
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core
# Core to ring: one clk period as well, well inside the ring side's two-flop handshake
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring
# Core to ring: no hold relation between the unrelated clocks
set_false_path -hold -from [get_clocks clk] -to $core_to_ring

# Resets
# rst_n is asynchronous. It clears the reset synchronizer and, through its AND with each ready
# flop, drops req_ready and host_cmd_tready without a clock edge: bound it to one period, less the
# port's budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer releases on clk, so rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise clears the ring reset synchronizer and drops ring_in_ready
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring synchronizer releases on ring_clk, so ring_rst_n has no hold relation either
set_false_path -hold -from [get_ports ring_rst_n]
