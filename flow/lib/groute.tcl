# Global route stage

source flow/lib/common.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]

# Route on M2 to M6, with the lower layers kept partly free for pin access
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15
global_route -congestion_report_file $build/groute.congestion.rpt -verbose

# Repair on routed wires, with the port budgets' reference found again on them
estimate_parasitics -global_routing
read_constraints
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/groute.congestion.rpt
estimate_parasitics -global_routing
read_constraints

report_stage groute
save_stage groute
