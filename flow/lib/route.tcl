# Detailed route stage

source flow/lib/common.tcl
read_db $build/groute.odb
set ::clock_tree_built 1
read_constraints
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $build/route.drc.rpt -droute_end_iter 64 -verbose 1

# Note each net's pins and their places, to find the nets that a repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entry {}
    foreach pin [$net getITerms] { lappend entry "[[$pin getInst] getName]/[[$pin getMTerm] getName]@[[$pin getInst] getLocation]" }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

# Repair hold on extracted wires, where the global routes had hidden it, and route the
# touched nets again
if {![catch {extract_wires route}]} {
  read_constraints
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "flow: hold on extracted wires [format %.1f $hold] ps"
  if {$hold < 0} {
    set before [net_pins]
    global_route -start_incremental
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
    detailed_placement
    set touched 0
    dict for {name entry} [net_pins] {
      if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
      }
    }
    puts "flow: hold repair touched $touched nets"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
      -output_drc $build/route.drc.rpt -droute_end_iter 64 -verbose 1
  }
}

# Save before extraction, which drops the router's patches, then time on extracted wires
# Extraction refuses a layout with shorts, so the report then falls back on the global routes.
save_stage route
if {[catch {extract_wires route} message]} {
  puts "flow: warning: no extraction ($message), timing on global routes"
  estimate_parasitics -global_routing
}
read_constraints
report_stage route
