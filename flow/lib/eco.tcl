# ECO stage, on a level's finished database

source flow/lib/common.tcl
set revision $::env(REVISION)
source flow/$level/clock.tcl

# Read the revision's own constraints in place of the level's
proc read_constraints {} {
  global level revision platform_dir
  set ::flow_sdc 1
  read_sdc constraints/${level}_$revision.func.sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

read_db $build/finish.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/finish.spef
read_constraints
puts [format "flow: %s: start from %s, setup %.1f ps, hold %.1f ps" $revision $build/finish.odb \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Standard cells: all but fill, decap and taps
proc standard_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# Each standard cell's master, place, orientation and placement status
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![standard_cell $inst]} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Each net's pins and ports with their places, to find the nets that the edits touch
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entry {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend entry "[$inst getName]/[[$pin getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend entry "[$port getName]@[$box xMin],[$box yMin]"
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

# Clock tree cells: the buffers, inverters and gates from each clock port to its sinks
proc clock_cells {} {
  set block [ord::get_db_block]
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port eq "NULL"} continue
      set nets [list [$port getNet]]
      while {[llength $nets]} {
        set next {}
        foreach net $nets {
          foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isOutputSignal] || [[$inst getMaster] isBlock]} continue
            set master [[$inst getMaster] getName]
            set buffer [regexp {^(BUF|INV|CKINV|HB)} $master]
            set gate [expr {[string match ICG* $master] && [[$pin getMTerm] getName] eq "CLK"}]
            if {!$buffer && !$gate} continue
            if {[dict exists $found [$inst getName]]} continue
            dict set found [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
          }
        }
        set nets $next
      }
    }
  }
  return $found
}

# Note the start
set start_cells [cell_places]
set start_clock [clock_cells]
puts "flow: $revision: [dict size $start_cells] standard cells, [dict size $start_clock] of them in the clock tree"

# Make the level's edits on the rows without fill
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom top
set before [net_pins]
global_route -start_incremental
set rerouted {}
source flow/$level/eco_$revision.tcl

# Legalize with unchanged cells locked, so that only the edited cells move
proc legalize {start} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] master x y orient status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} continue
    if {$status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst $status
    }
  }
  detailed_placement
  foreach {inst status} $locked { $inst setPlacementStatus $status }
}

# Route again the nets whose pins or ports the edits changed or moved, and those left without
# wires
proc reroute {before what {cleared {}}} {
  global build bottom top
  set touched $cleared
  dict for {name entry} [net_pins] {
    set net [[ord::get_db_block] findNet $name]
    set bare [expr {[$net getWire] eq "NULL" && [$net getSigType] eq "SIGNAL" && [llength $entry] > 1}]
    if {$bare || ![dict exists $before $name] || [dict get $before $name] ne $entry} {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      if {$net ni $touched} { lappend touched $net }
    }
  }
  puts "flow: $what: [llength $touched] nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/eco_$::revision.drc.rpt -droute_end_iter 64 -verbose 1
  return $touched
}

legalize $start_cells

# Time the edits on estimated wires, so that global routing ranks the moved nets by their slack
# On rev A's extracted wires the moved nets kept the slack of their old places. The router then
# ranked them low, gave them M2 and jogs, and the host outputs missed by up to 28 ps.
estimate_parasitics -placement
set touched_nets [reroute $before "the $revision edits" $rerouted]

# Repair the ends on touched paths that miss the margins
# Only the cells that the edits moved or added may change, and none of them is made smaller:
# held to the touched nets alone, repair sized the host repeaters down and lost slack. Aim 5 ps
# over zero for setup, as the route stage does.
set setup_margin 5
proc touched_misses {nets} {
  global setup_margin hold_margin
  set through [get_nets [lmap net $nets { $net getName }]]
  set ends 0
  foreach {side margin} [list max $setup_margin min $hold_margin] {
    incr ends [llength [find_timing_paths -path_delay $side -through $through -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1]]
  }
  return $ends
}
proc report_touched {nets when} {
  global revision
  puts [format "flow: %s: %s: setup %.1f ps, hold %.1f ps on extracted wires, %d ends on touched nets within the margins" \
    $revision $when [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [touched_misses $nets]]
}
extract_wires eco_$revision
read_constraints
report_checks -path_delay max -through [get_nets [lmap net $touched_nets { $net getName }]] -group_path_count 20 \
  -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1 > $build/eco_$revision.paths.rpt
report_touched $touched_nets "after the edits"
if {[touched_misses $touched_nets]} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set edited [expr {[standard_cell $inst] && ![dict exists $start_clock $name] && (![dict exists $start_cells $name] ||
      [lrange [dict get $start_cells $name] 0 3] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]])}]
    if {$edited == [$inst isDoNotTouch]} {
      lappend held $inst [$inst isDoNotTouch]
      $inst setDoNotTouch [expr {!$edited}]
    }
  }
  foreach net [$block getNets] {
    set edited [expr {$net in $touched_nets && [$net getSigType] eq "SIGNAL"}]
    if {$edited == [$net isDoNotTouch]} {
      lappend held $net [$net isDoNotTouch]
      $net setDoNotTouch [expr {!$edited}]
    }
  }
  set before [net_pins]
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_size_down -setup_margin $setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  foreach {object state} $held { $object setDoNotTouch $state }
  legalize $start_cells
  estimate_parasitics -placement
  foreach net [reroute $before "repair"] {
    if {$net ni $touched_nets} { lappend touched_nets $net }
  }
  extract_wires eco_$revision
  read_constraints
  report_touched $touched_nets "after repair"
}

# Fill the rows again and join every cell to the supplies
filler_placement $fill_cells
global_connect
check_placement

# Check that the clock tree stayed, cell by cell
set changed {}
dict for {name entry} $start_clock {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { lappend changed "$name removed"; continue }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne $entry} { lappend changed "$name $entry to $now" }
}
set end_clock [clock_cells]
foreach name [dict keys $end_clock] {
  if {![dict exists $start_clock $name]} { lappend changed "$name added" }
}
if {[llength $changed]} { error "$revision: [llength $changed] clock tree cells changed, first [lindex $changed 0]" }
puts "flow: $revision: the clock tree's [dict size $end_clock] cells kept their masters and places"

# Count the disturbance against the specification's 3% of the level's standard cells
# A cell is added or removed by its name, moved if its place or orientation changed, and
# resized if its master changed. The share counts every cell that changed once.
set end_cells [cell_places]
foreach kind {added removed moved resized changed} { set changes($kind) 0 }
dict for {name entry} $end_cells {
  if {![dict exists $start_cells $name]} { incr changes(added); continue }
  lassign [dict get $start_cells $name] master x y orient
  lassign $entry new_master new_x new_y new_orient
  set moved [expr {[list $x $y $orient] ne [list $new_x $new_y $new_orient]}]
  set resized [expr {$master ne $new_master}]
  incr changes(moved) $moved
  incr changes(resized) $resized
  incr changes(changed) [expr {$moved || $resized}]
}
dict for {name entry} $start_cells {
  if {![dict exists $end_cells $name]} { incr changes(removed) }
}
set total [expr {$changes(added) + $changes(removed) + $changes(changed)}]
set allowed [expr {int(0.03 * [dict size $start_cells])}]
puts [format "flow: %s: %d added, %d moved, %d removed, %d resized: %d cells, %.2f%% of %d, %d allowed" $revision \
  $changes(added) $changes(moved) $changes(removed) $changes(resized) $total [expr {100.0 * $total / [dict size $start_cells]}] \
  [dict size $start_cells] $allowed]
if {$total > $allowed} { error "$revision: $total cells changed, over 3% of [dict size $start_cells]" }

# Time on extracted wires and write the revision's views
extract_wires $revision
read_constraints
write_verilog $build/$revision.v
report_stage $revision
save_stage $revision
