# fdb_cache rev B functional mode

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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# Port budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Pipe interface
# Rev B's request inputs at 62%: the top's rev B leaves 55% outside the block, and its buffer
# beside each pipe pin with the wire across the north margin takes about 45 ps at the slow corner
# (59.7% in all), more than the 3% (29 ps) that rev A's 58% left it. The cache keeps 38% (362 ps)
# for its input registers.
# pipe_rsp_ready takes 61%: at 58% it missed by 11.1 ps in rev B's flat timing, into the queue's
# current flop of the cache whose tree is earliest. The outputs stay at rev A's 58%.
set pipe_req_in [get_ports {pipe_req_valid* pipe_req_vlan* pipe_req_da* pipe_req_sa* pipe_req_port*}]
set pipe_in [concat $pipe_req_in [get_ports pipe_rsp_ready]]
set pipe_out [get_ports {pipe_req_ready pipe_rsp_valid* pipe_rsp_port* pipe_rsp_hit* pipe_rsp_src_known* pipe_rsp_moved*}]
set_input_delay {*}$core -max [expr {0.62 * $clk_period}] $pipe_req_in
set_input_delay {*}$core -max [expr {0.61 * $clk_period}] [get_ports pipe_rsp_ready]
# The top balances the branch means to within 20 ps of the latest, so a pipe input can change
# 20 ps before this cache's mean; its port buffer is not counted
set_input_delay {*}$core -min -20 $pipe_in
set_output_delay {*}$core -max [expr {0.58 * $clk_period}] $pipe_out
set_output_delay {*}$core -min 0 $pipe_out

# Request network, toward the top's source register
# 80%: the cache drives req_valid and req_data from flops at its pins, which need about 20% for
# clock to output and local wire, so the top gets 762 ps for the shard hash and load enables.
set_output_delay {*}$core -max [expr {0.80 * $clk_period}] [get_ports {req_valid req_data*}]
set_output_delay {*}$core -min 0 [get_ports {req_valid req_data*}]
# 65%: req_ready comes from the source register's ready flop and reset AND, well inside the
# top's 619 ps. In the cache it reaches the load enable of the request register. Behind a clock
# gate, whose clock pin sits ahead of its own subtree, up to 150 ps before the reference
# register, and whose enable setup is about 70 ps, that takes 35%.
set_input_delay {*}$core -max [expr {0.65 * $clk_period}] [get_ports req_ready]
set_input_delay {*}$core -min 0 [get_ports req_ready]

# Fill and invalidate networks, from the top's destination registers
# 70%: the cache captures fills and invalidations in flops at its pins. Their setup and local
# wire, the 5% derate between the reference register and the flop (about 40 ps) and the hold
# delay cells that the same derate calls for at the fast corner (up to 150 ps at the slow one)
# need 30%, and the top gets 666 ps from its destination register through the strip.
set network_in [get_ports {fill_valid fill_data* inv_valid inv_data*}]
set_input_delay {*}$core -max [expr {0.70 * $clk_period}] $network_in
set_input_delay {*}$core -min 0 $network_in
# 80%: inv_ready is a flop ANDed with the reset, about 20% inside, and the top needs the rest
# for the destination's pop, count and arbiter logic behind it.
set_output_delay {*}$core -max [expr {0.80 * $clk_period}] [get_ports inv_ready]
set_output_delay {*}$core -min 0 [get_ports inv_ready]

# Configuration ring
# 70% of the ring period: ring_in_ready falls with ring_rst_n through an AND, a path of up to
# 860 ps across home, so a node keeps 30% (1.2 ns) and a hop between nodes gets 40% for the
# top's wire.
set ring_in [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max [expr {0.70 * $ring_period}] $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max [expr {0.70 * $ring_period}] $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan and test ports
# 60%: the top gives its scan ports 40%, and its port buffer, the repeater in its band and
# the wire across home's row take the other 20%. Chains 0 to 18 shift the clk domain,
# chain 19 ring_clk.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max [expr {0.60 * $clk_period}] $core_chains
# The top's port buffer, band repeater and 167 um of wire take at least 30 ps at the fast corner
# (about 80 ps in fdb_top-r14), so a scan input changes no earlier than that
set_input_delay {*}$core -min 30 $core_chains
set_output_delay {*}$core -max [expr {0.60 * $clk_period}] $core_outs
set_output_delay {*}$core -min 0 $core_outs
set_input_delay {*}$ring -max [expr {0.60 * $ring_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 30 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max [expr {0.60 * $ring_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[19]}]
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
  # The top's branch balance left pipe inputs 1.8 ps short of hold at the fast corner, with the
  # cache's 20 ps counted (run fdb_top-r9). The flow repairs them against data 30 ps early, and
  # sign-off keeps 20.
  set_input_delay {*}$core -min -30 $pipe_in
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
# flop, drops the ready outputs without a clock edge: bound it to one period, less the port's budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer releases on clk, so rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise clears the ring reset synchronizer and drops ring_in_ready
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring synchronizer releases on ring_clk, so ring_rst_n has no hold relation either
set_false_path -hold -from [get_ports ring_rst_n]
