# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group scan flops by clock domain
foreach {domain count} $scan_chains { set flops($domain) {} }
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![info exists flops($domain)]} { error "scan: [$inst getName] is clocked from '$domain', which has no chain" }
  lassign [$inst getLocation] x y
  lappend flops($domain) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Number the chains of each domain in port order, one for each scan_in bit
set chains 0
foreach {domain count} $scan_chains { incr chains $count }
set ports_found [llength [lsearch -all -glob [lmap port [$block getBTerms] { $port getName }] {scan_in*}]]
# A level whose lower scan ports belong to its partitions names its own first chain
set first [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
if {$first + $chains != $ports_found} { error "scan: chains $first to [expr {$first + $chains - 1}] planned for $ports_found scan_in ports" }
foreach {domain count} $scan_chains {
  set ports($domain) {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set box [$port getBBox]
    lappend ports($domain) [list $chain [$box xMin]]
  }
  set ports($domain) [lmap entry [lsort -integer -index 1 $ports($domain)] { lindex $entry 0 }]
  incr first $count
}

# Step from a port's net through its port buffer, where the level or the stitch placed one
proc past_port_buffer {net near far} {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[regexp {^(port_|scan_in_buffer_)} [$inst getName]] && [[$pin getMTerm] getName] eq $near} {
      return [[$inst findITerm $far] getNet]
    }
  }
  return $net
}

# Cut each domain into columns, one chain each, in the x order of their scan_in pins. A chain
# runs north on the west half of its column and back south on the east half, so both ends
# lie near the south edge where its pins are.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach {domain count} $scan_chains {
  set sorted [lsort -real -index 1 $flops($domain)]
  set total [llength $sorted]
  for {set column 0} {$column < $count} {incr column} {
    set members [lrange $sorted [expr {$column * $total / $count}] [expr {($column + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [lsort -real -index 2 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -real -decreasing -index 2 [lrange $members $half end]]]
    set order [lmap entry $order { lindex $entry 0 }]

    # End on no synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $sync_first_stage [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
      incr last -1
    }

    # Wire scan_in, each flop's output to the next one's scan input, and the last to scan_out
    set chain [lindex $ports($domain) $column]
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net [past_port_buffer $in_net A Y]

    # Buffer a scan input that the level left bare, since it had no load when the ports were
    # buffered, and keep the buffer from repair
    if {$net eq $in_net} {
      set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
      set net [odb::dbNet_create $block "scan_in_buffer_${chain}_out"]
      [$buffer findITerm A] connect $in_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[[lindex $order 0] getLocation]
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        $output connect $net
      }
    }
    set out_net [past_port_buffer [[$block findBTerm "scan_out\[$chain\]"] getNet] Y A]
    foreach pin [$out_net getITerms] {
      if {[$pin isOutputSignal]} {
        set tie [$pin getInst]
        $pin disconnect
        set used 0
        foreach other [$tie getITerms] { if {[$other getNet] ne "NULL"} { set used 1 } }
        if {!$used} { odb::dbInst_destroy $tie }
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "flow: scan chain $chain on $domain: [llength $order] flops"
    if {[llength $order] > 1000} { puts "flow: warning: scan chain $chain holds over 1000 flops" }
  }
}
