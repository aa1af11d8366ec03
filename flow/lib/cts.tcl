# Clock tree stage

source flow/lib/common.tcl
read_db $build/place.odb
read_constraints
source flow/$level/clock.tcl

# Take the SRAM clock pins off the tree, so that it balances the registers alone
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend held $pin [$pin getNet]
    $pin disconnect
  }
}

# Build the register tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# A level may clock its SRAMs its own way, and returns the pins that it leaves to the default
if {[llength [info procs hang_sram_clocks]]} { set held [hang_sram_clocks $held] }

# Hang each SRAM clock pin on the leaf net of the nearest register of its clock, which the tree
# reaches through buffers alone, so the macro is clocked as its capture flops are
foreach {pin root} $held {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach flop [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$flop getMaster] getName]]} continue
    set leaf [[$flop findITerm CLK] getNet]
    if {[buffered_root $leaf] ne $root} continue
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
  }
  if {$best eq ""} { set best $root }
  $pin connect $best
  puts "flow: [[$pin getInst] getName] clocked from [$best getName]"
}

# Time on the built tree; port budgets now count from the mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Check the slow corner's insertion against the level's target
foreach clock [all_clocks] {
  set name [get_name $clock]
  sta::with_output_to_variable text { report_clock_latency -corner slow -clock $name -digits 1 }
  set latest 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([\d.]+)\s+([\d.]+)\s+latency} $line -> early late]} { set latest [expr {max($latest, $late)}] }
  }
  puts "flow: $name insertion at most $latest ps, target $clock_target_latency ps"
  if {$latest > $clock_target_latency} { puts "flow: warning: $name insertion over its target" }
}
report_clock_skew -digits 1

# Repair setup, then hold with the delay cells freed for the SRAM inputs
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
estimate_parasitics -placement

report_stage cts
save_stage cts
