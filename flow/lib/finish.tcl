# Finishing stage

source flow/lib/common.tcl
read_db $build/route.odb
set ::clock_tree_built 1

# Drop the placement regions, keeping every cell where it stands
# The regions only steer placement, and OpenROAD's check_placement stops with a vector range
# error on a database that holds them, so the finished database and its DEF leave them out.
set block [ord::get_db_block]
set regions [llength [$block getRegions]]
foreach group [$block getGroups] {
  if {[$group getRegion] eq "NULL"} continue
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
puts "flow: $regions placement regions dropped"

# Drop the soft blockages that thinned the cells
# A soft blockage with a density limit has no form in DEF that OpenROAD reads back (DEFPARS-6543),
# and once the cells are placed it has done its work.
set thinned 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr thinned
  }
}
puts "flow: $thinned soft blockages dropped"

read_constraints
set_propagated_clock [all_clocks]

# A level may mend its last misses on the routed wires
if {[llength [info procs finish_repair]]} {
  read_spef $build/route.spef
  read_constraints
  finish_repair
}

# Fill the rows and join every new cell to the supplies
filler_placement $fill_cells
global_connect
check_placement

# Time on extracted wires
extract_wires finish
read_constraints

write_verilog $build/finish.v
report_stage finish
save_stage finish
