# ECO stage, on the finished database

source flow/lib/common.tcl
read_db $build/finish.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Note each cell's master, so that only new and resized cells move after the edits
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
set start_cells [dict size $before]

# Time on extracted wires and make the level's edits
extract_wires eco
read_constraints
global_route -start_incremental
source flow/$level/eco.tcl

# Legalize with unchanged cells locked, then route the touched nets again
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental
detailed_route -output_drc $build/eco.drc.rpt

# Hold the edit to the specification's 3% of the level's cells
set added [expr {[llength [$block getInsts]] - $start_cells}]
puts "flow: eco: $added cells added, [expr {int(0.03 * $start_cells)}] allowed"
if {$added > 0.03 * $start_cells} { error "eco: $added cells added, over 3% of $start_cells" }
filler_placement $fill_cells
global_connect
report_stage eco
save_stage eco
