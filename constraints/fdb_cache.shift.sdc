# fdb_cache scan shift mode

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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# Port budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Pipe interface
# Shares of the period and hold margins as in functional mode
set pipe_in [get_ports {pipe_req_valid* pipe_req_vlan* pipe_req_da* pipe_req_sa* pipe_req_port* pipe_rsp_ready}]
set pipe_out [get_ports {pipe_req_ready pipe_rsp_valid* pipe_rsp_port* pipe_rsp_hit* pipe_rsp_src_known* pipe_rsp_moved*}]
set_input_delay {*}$core -max [expr {0.58 * $clk_period}] $pipe_in
set_input_delay {*}$core -min -20 $pipe_in
set_output_delay {*}$core -max [expr {0.58 * $clk_period}] $pipe_out
set_output_delay {*}$core -min 0 $pipe_out

# Request network, toward the top's source register
set_output_delay {*}$core -max [expr {0.80 * $clk_period}] [get_ports {req_valid req_data*}]
set_output_delay {*}$core -min 0 [get_ports {req_valid req_data*}]
set_input_delay {*}$core -max [expr {0.65 * $clk_period}] [get_ports req_ready]
set_input_delay {*}$core -min 0 [get_ports req_ready]

# Fill and invalidate networks, from the top's destination registers
set network_in [get_ports {fill_valid fill_data* inv_valid inv_data*}]
set_input_delay {*}$core -max [expr {0.70 * $clk_period}] $network_in
set_input_delay {*}$core -min 0 $network_in
set_output_delay {*}$core -max [expr {0.80 * $clk_period}] [get_ports inv_ready]
set_output_delay {*}$core -min 0 [get_ports inv_ready]

# Configuration ring
set ring_in [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max [expr {0.70 * $ring_period}] $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max [expr {0.70 * $ring_period}] $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan and test ports
# Chains 0 to 18 shift the clk domain and chain 19 the ring_clk domain
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max [expr {0.60 * $clk_period}] $core_chains
set_input_delay {*}$core -min 30 $core_chains
set_output_delay {*}$core -max [expr {0.60 * $clk_period}] $core_outs
set_output_delay {*}$core -min 0 $core_outs
set_input_delay {*}$ring -max [expr {0.60 * $ring_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 30 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max [expr {0.60 * $ring_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[19]}]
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
# flop, drops the ready outputs without a clock edge: bound it to one period, less the port's budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer releases on clk, so rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise clears the ring reset synchronizer and drops ring_in_ready
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring synchronizer releases on ring_clk, so ring_rst_n has no hold relation either
set_false_path -hold -from [get_ports ring_rst_n]
