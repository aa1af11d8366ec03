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

# Hang each SRAM clock pin on the register tree's leaf net whose buffer stands nearest, so the
# macro is clocked as the registers around it are
set leaves {}
foreach flop [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$flop getMaster] getName]]} continue
  set leaf [[$flop findITerm CLK] getNet]
  if {[dict exists $leaves [$leaf getName]]} continue
  foreach pin [$leaf getITerms] {
    if {[$pin isOutputSignal]} { dict set leaves [$leaf getName] [list $leaf [$pin getInst]] }
  }
}
foreach {pin root} $held {
  lassign [$pin getAvgXY] found x y
  set best $root
  set best_distance 1e30
  dict for {name entry} $leaves {
    lassign $entry leaf driver
    if {[buffered_root $leaf] ne $root} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
  }
  $pin connect $best
  puts "flow: [[$pin getInst] getName] clocked from [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its buffer"
}

# A level may move some sinks within its tree
if {[llength [info procs adjust_clock_sinks]]} { adjust_clock_sinks }

# Order the scan chains along the tree, so that neighbours share a leaf
source flow/lib/scan_order.tcl

# Time on the built tree; port budgets now count from the mean arrival, found on wires
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]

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
# Connect the supplies of the clock buffers made by the level's own procedure
global_connect
save_stage cts
