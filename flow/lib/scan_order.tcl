# Scan chain order along the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Location of an instance or port in um
proc scan_point {object} {
  global dbu
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  lassign [$object getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Manhattan distance of two points
proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Pop the entry nearest a point from a list of {object x y} entries
proc scan_nearest {entries point} {
  set best 0
  set best_distance 1e30
  set index 0
  foreach entry $entries {
    set distance [scan_distance [lrange $entry 1 2] $point]
    if {$distance < $best_distance} { set best $index; set best_distance $distance }
    incr index
  }
  return [list [lindex $entries $best] [lreplace $entries $best $best]]
}

# Walk a clock net depth first: its own flops by location, then the branches below its buffers
# and clock gates, the nearest first. Each flop gets its leaf net and clock gate.
proc scan_walk {net gate} {
  global scan_order scan_cursor scan_leaf scan_gate scan_seen
  if {[info exists scan_seen([$net getName])]} return
  set scan_seen([$net getName]) 1
  set flops {}
  set branches {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [[$pin getMTerm] getName]
    if {[string match SDF* [$master getName]] && $name eq "CLK"} {
      lappend flops [list $inst {*}[scan_point $inst]]
      continue
    }
    set gclk [$inst findITerm GCLK]
    if {$name eq "CLK" && $gclk ne "NULL"} {
      set output $gclk
    } elseif {$name eq "A" && [$inst findITerm Y] ne "NULL"} {
      set output [$inst findITerm Y]
    } else {
      continue
    }
    if {[$output getNet] eq "NULL"} continue
    lappend branches [list [list [$output getNet] [expr {$gclk ne "NULL" ? $inst : $gate}]] {*}[scan_point $inst]]
  }

  # Take the flops of this net from the one nearest the cursor
  while {[llength $flops]} {
    lassign [scan_nearest $flops $scan_cursor] entry flops
    set inst [lindex $entry 0]
    lappend scan_order $inst
    set scan_leaf($inst) [$net getName]
    set scan_gate($inst) $gate
    set scan_cursor [lrange $entry 1 2]
  }

  # Descend into each branch, the nearest first
  while {[llength $branches]} {
    lassign [scan_nearest $branches $scan_cursor] entry branches
    scan_walk {*}[lindex $entry 0]
  }
}

# Follow a scan input back through buffers and inverters to the flop or port that drives it
proc scan_source {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
    if {$driver eq ""} { return "" }
    if {[string match SDF* [[$driver getMaster] getName]]} { return $driver }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Remove the buffers and inverters that a rewired net no longer needs, back towards its source
proc scan_prune {net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} break
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      break
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} break
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

# Count the scan links that cross leaf nets in the stitched order
set flops_total 0
set crossing_before 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr flops_total
  set source [scan_source [$inst findITerm SI]]
  if {$source ne "" && [[$source findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr crossing_before }
}

# Order each domain's flops along its tree from the clock port
set chains 0
foreach {domain count} $scan_chains { incr chains $count }
set ports_found [llength [lsearch -all -glob [lmap port [$block getBTerms] { $port getName }] {scan_in*}]]
set first [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
if {$first + $chains != $ports_found} { error "scan order: chains $first to [expr {$first + $chains - 1}] planned for $ports_found scan_in ports" }
set reached 0
foreach {domain count} $scan_chains {
  set port [$block findBTerm $domain]
  if {$port eq "NULL"} { error "scan order: no clock port $domain" }
  set scan_order {}
  set scan_cursor [scan_point [$block findBTerm "scan_in\[$first\]"]]
  scan_walk [$port getNet] ""
  set order($domain) $scan_order
  incr reached [llength $scan_order]

  # Ports of the domain in x order
  set ports($domain) {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend ports($domain) [list $chain [lindex [scan_point [$block findBTerm "scan_in\[$chain\]"]] 0]]
  }
  set ports($domain) [lmap entry [lsort -real -index 1 $ports($domain)] { lindex $entry 0 }]
  incr first $count
}
if {$reached != $flops_total} { error "scan order: the clock trees reach $reached of $flops_total scan flops" }

# Rewire each chain
set old_nets {}
set crossing_after 0
set gate_crossings 0
foreach {domain count} $scan_chains {
  set total [llength $order($domain)]

  # Cut the tree order into chains of near-equal length, and give the ports to them in x order
  set segments {}
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $order($domain) [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set sum 0.0
    foreach inst $members { set sum [expr {$sum + [lindex [scan_point $inst] 0]}] }
    lappend segments [list $members [expr {$sum / max([llength $members], 1)}]]
  }
  set segments [lsort -real -index 1 $segments]

  foreach segment $segments chain $ports($domain) {
    set members [lindex $segment 0]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]

    # Run the chain in whichever direction puts its ends nearer its ports
    set in_point [scan_point $in_port]
    set out_point [scan_point $out_port]
    set head [scan_point [lindex $members 0]]
    set tail [scan_point [lindex $members end]]
    if {[scan_distance $in_point $tail] + [scan_distance $head $out_point] <
        [scan_distance $in_point $head] + [scan_distance $tail $out_point]} {
      set members [lreverse $members]
    }

    # End on no synchronizer's first stage: bring the last other flop to the end
    if {[string match $sync_first_stage [[lindex $members end] getName]]} {
      set index [expr {[llength $members] - 1}]
      while {$index >= 0 && [string match $sync_first_stage [[lindex $members $index] getName]]} { incr index -1 }
      if {$index < 0} { error "scan order: chain $chain holds only synchronizer first stages" }
      set moved [lindex $members $index]
      set members [concat [lreplace $members $index $index] [list $moved]]
      puts "flow: scan chain $chain ends on [$moved getName], not on a synchronizer"
    }

    # Find the first cell of the path that serves scan_out alone, walking back from the port
    set net [$out_port getNet]
    set output_cell ""
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver ""
      set loads [llength [$net getBTerms]]
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { incr loads }
      }
      if {$driver eq "" || $loads > 1 || [string match SDF* [[$driver getMaster] getName]]} break
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set output_cell $driver
      set net [$input getNet]
    }
    if {$output_cell eq ""} { error "scan order: no buffer of its own drives scan_out\[$chain\]" }

    # Wire scan_in, each flop's output to the next one's scan input, and the last to the buffer.
    # Start past the port buffer, where the level or the stitch placed one.
    set net [$in_port getNet]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[regexp {^(port_|scan_in_buffer_)} [$inst getName]] && [[$pin getMTerm] getName] eq "A"} { set net [[$inst findITerm Y] getNet] }
    }
    set chain_leaves {}
    set crossings 0
    set previous ""
    foreach inst $members {
      set input [$inst findITerm SI]
      if {[$input getNet] ne $net} {
        lappend old_nets [[$input getNet] getName]
        $input disconnect
        $input connect $net
      }
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        $output connect $net
      }
      dict set chain_leaves $scan_leaf($inst) 1
      if {$previous ne "" && $scan_leaf($previous) ne $scan_leaf($inst)} { incr crossings }
      if {$previous ne "" && $scan_gate($previous) ne $scan_gate($inst)} { incr gate_crossings }
      set previous $inst
    }
    set buffer_input [$output_cell findITerm A]
    if {[$buffer_input getNet] ne $net} {
      lappend old_nets [[$buffer_input getNet] getName]
      $buffer_input disconnect
      $buffer_input connect $net
      $output_cell setLocation {*}[[lindex $members end] getLocation]
      $output_cell setPlacementStatus PLACED
    }
    incr crossing_after $crossings

    puts [format "flow: scan chain %d on %s: %d flops on %d leaves, %d links across leaves, ends %.0f and %.0f um from its ports" \
      $chain $domain [llength $members] [dict size $chain_leaves] $crossings \
      [scan_distance $in_point [scan_point [lindex $members 0]]] [scan_distance [scan_point [lindex $members end]] $out_point]]
  }
}

# Remove the buffers and inverters left on the old links
set pruned 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { incr pruned [scan_prune $net] }
}
puts "flow: scan order: $flops_total flops, $crossing_after links across leaves (before $crossing_before), $gate_crossings across clock gates, $pruned buffers and inverters of old links removed"

# Repair the slew of the new chain wires
estimate_parasitics -placement
puts "flow: scan order: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations before repair"
repair_design
puts "flow: scan order: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after repair"
