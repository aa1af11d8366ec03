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

# Save before extraction, which drops the router's patches, then time on extracted wires
# Extraction refuses a layout with shorts, so the report then falls back on the global routes.
save_stage route
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "flow: warning: no extraction ($message), timing on global routes"
  estimate_parasitics -global_routing
}
read_constraints
report_stage route
