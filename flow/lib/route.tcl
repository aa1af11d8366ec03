# Detailed route stage

source flow/lib/common.tcl
read_db $build/groute.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $build/route.drc.rpt -droute_end_iter 64 -verbose 1

report_stage route
save_stage route
