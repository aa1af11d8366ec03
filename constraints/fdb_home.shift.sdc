# fdb_home scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# Both clocks shift at 100 MHz
set clk_period 10000
set ring_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test pins
# Shift mode: scan muxes select scan_in, clock gates open and reset synchronizers held released
set_case_analysis 1 [get_ports {scan_en test_mode}]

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
# Shares of the period and hold margins as in functional mode
set network_in [get_ports {req_valid* req_data*}]
set_input_delay {*}$core -max [expr {0.70 * $clk_period}] $network_in
# The top's destination registers drive these pins in shift mode too, with over 20 ps of clock to
# output at the fast corner. The scan flops behind the pins keep their D hold check while they
# shift, so they count the same 20 ps as in functional mode.
set_input_delay {*}$core -min 20 $network_in
# key[1:0] in bits 14 and 15 of each shard's slice have no load and count from the clock alone,
# as in functional mode
set unloaded_bits {}
for {set shard 0} {$shard < 4} {incr shard} {
  foreach bit {14 15} { lappend unloaded_bits "req_data\[[expr {$shard * 78 + $bit}]\]" }
}
set_input_delay -clock clk -max [expr {0.70 * $clk_period}] [get_ports $unloaded_bits]
set_input_delay -clock clk -min 0 [get_ports $unloaded_bits]
set_output_delay {*}$core -max [expr {0.70 * $clk_period}] [get_ports req_ready*]
set_output_delay {*}$core -min 0 [get_ports req_ready*]

# Fill and invalidate networks, toward the top's source registers
set network_out [get_ports {fill_valid* fill_data* inv_valid* inv_data*}]
set_output_delay {*}$core -max [expr {0.70 * $clk_period}] $network_out
set_output_delay {*}$core -min 0 $network_out
set_input_delay {*}$core -max [expr {0.65 * $clk_period}] [get_ports {fill_ready* inv_ready*}]
# The ready leaves the top's source register through a flop and an AND in shift mode too
set_input_delay {*}$core -min 20 [get_ports {fill_ready* inv_ready*}]

# Host streams
set host_in [get_ports {host_cmd_tvalid host_cmd_tdata* host_cmd_tlast host_ntf_tready}]
set host_out [get_ports {host_cmd_tready host_ntf_tvalid host_ntf_tdata* host_ntf_tlast}]
set_input_delay {*}$core -max [expr {0.80 * $clk_period}] $host_in
set_input_delay {*}$core -min 100 $host_in
set_output_delay {*}$core -max [expr {0.80 * $clk_period}] $host_out
set_output_delay {*}$core -min 0 $host_out

# Configuration ring
set ring_in [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max [expr {0.70 * $ring_period}] $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max [expr {0.70 * $ring_period}] $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan and test ports
# Chains 0 to 24 shift the clk domain and chain 25 the ring_clk domain
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24]}]
set core_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24]}]
set_input_delay {*}$core -max [expr {0.60 * $clk_period}] $core_chains
set_input_delay {*}$core -min 15 $core_chains
set_output_delay {*}$core -max [expr {0.60 * $clk_period}] $core_outs
set_output_delay {*}$core -min 0 $core_outs
set_input_delay {*}$ring -max [expr {0.60 * $ring_period}] [get_ports {scan_in[25]}]
set_input_delay {*}$ring -min 15 [get_ports {scan_in[25]}]
set_output_delay {*}$ring -max [expr {0.60 * $ring_period}] [get_ports {scan_out[25]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[25]}]
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $test_in
set_input_delay {*}$core -min 0 $test_in
set_input_delay {*}$ring -max [expr {0.40 * $ring_period}] -add_delay $test_in
set_input_delay {*}$ring -min 0 -add_delay $test_in

# Crossings between clk and ring_clk
# The ring node's commit and status handshakes cross through two-flop synchronizers. The
# configuration copy, commit flag and counter copy that they qualify stay stable while the
# handshake crosses.
set ring_to_core [get_pins {*u_commit_request_sync.stage[0]*/D *u_status_acknowledge_sync.stage[0]*/D *.config_copy[*/D *.config_loaded$*/D *.automatic_pending$*/D}]
set core_to_ring [get_pins {*u_commit_acknowledge_sync.stage[0]*/D *u_automatic_sync.stage[0]*/D *u_status_request_sync.stage[0]*/D *.count_copy[*/D}]
# Ring to core: one clk period, which the two-flop handshake behind the data covers
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
# Ring to core: the functional crossing needs no hold check in shift
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core
# Core to ring: one clk period as well, well inside the ring side's two-flop handshake
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring
# Core to ring: the functional crossing needs no hold check in shift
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
