# fdb_top scan shift mode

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

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# Port budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Pipe interfaces
set pipe_in [get_ports {pipe*_req_valid* pipe*_req_vlan* pipe*_req_da* pipe*_req_sa* pipe*_req_port* pipe*_rsp_ready}]
set pipe_out [get_ports {pipe*_req_ready pipe*_rsp_valid* pipe*_rsp_port* pipe*_rsp_hit* pipe*_rsp_src_known* pipe*_rsp_moved*}]
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $pipe_in
set_input_delay {*}$core -min 0 $pipe_in
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $pipe_out
set_output_delay {*}$core -min 0 $pipe_out

# Host streams
set host_in [get_ports {host_cmd_tvalid host_cmd_tdata* host_cmd_tlast host_ntf_tready}]
set host_out [get_ports {host_cmd_tready host_ntf_tvalid host_ntf_tdata* host_ntf_tlast}]
set_input_delay {*}$core -max [expr {0.50 * $clk_period}] $host_in
set_input_delay {*}$core -min 0 $host_in
set_output_delay {*}$core -max [expr {0.50 * $clk_period}] $host_out
set_output_delay {*}$core -min 0 $host_out

# Configuration ring
set ring_in [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max [expr {0.45 * $ring_period}] $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max [expr {0.45 * $ring_period}] $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan and test ports
# 40%, as in the functional mode before the chains were ordered along the tree. Each level
# shifts its ring_clk domain on its last chain: chains 19, 39, 59 and 79 (caches), 105 (home) and
# 115 (the top's own). The others shift clk.
set ring_chains {19 39 59 79 105 115}
set core_chains {}
set core_outs {}
set ring_ins {}
set ring_outs {}
for {set chain 0} {$chain < 116} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_ins "scan_in\[$chain\]"
    lappend ring_outs "scan_out\[$chain\]"
  } else {
    lappend core_chains "scan_in\[$chain\]"
    lappend core_outs "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports $core_chains]
set_input_delay {*}$core -min 0 [get_ports $core_chains]
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports $core_outs]
set_output_delay {*}$core -min 0 [get_ports $core_outs]
set_input_delay {*}$ring -max [expr {0.40 * $ring_period}] [get_ports $ring_ins]
set_input_delay {*}$ring -min 0 [get_ports $ring_ins]
set_output_delay {*}$ring -max [expr {0.40 * $ring_period}] [get_ports $ring_outs]
set_output_delay {*}$ring -min 0 [get_ports $ring_outs]
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $test_in
set_input_delay {*}$core -min 0 $test_in
set_input_delay {*}$ring -max [expr {0.40 * $ring_period}] -add_delay $test_in
set_input_delay {*}$ring -min 0 -add_delay $test_in

# Resets
# rst_n is asynchronous. It clears the reset synchronizers and, through their AND with each ready
# flop, drops pipe*_req_ready and host_cmd_tready without a clock edge: bound it to one period,
# less the port's budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers release on clk, so rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise clears the ring reset synchronizers and drops ring_in_ready
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring synchronizers release on ring_clk, so ring_rst_n has no hold relation either
set_false_path -hold -from [get_ports ring_rst_n]
