# fdb_top rev B edits

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Find the network strip between home and the caches
set strip_y0 0
set strip_y1 $die_height
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fdb_home { set strip_y0 [expr {max($strip_y0, [$box yMax] / double($dbu))}] }
    fdb_cache { set strip_y1 [expr {min($strip_y1, [$box yMin] / double($dbu))}] }
  }
}

# Keep the host pins within the east edge's middle third and the strip
# They stay 1 um clear of the partitions' edges, as in rev A.
set window_y0 [expr {max($die_height / 3, $strip_y0 + 1)}]
set window_y1 [expr {min(2 * $die_height / 3, $strip_y1 - 1)}]
if {$window_y1 <= $window_y0} { error "eco_revb: the strip ($strip_y0 to $strip_y1 um) misses the east edge's middle third" }
puts [format "flow: revb: die %.2f x %.2f um, strip %.2f to %.2f um, east pins between %.2f and %.2f um" \
  $die_x1 $die_height $strip_y0 $strip_y1 $window_y0 $window_y1]

# Walk each host net from its port to its hub buffer above home
# Every cell between the port and the hub is a repeater or a port buffer on the west side. The
# walk follows the nets, since repair and the router number the cells' names.
set hosts {}
foreach port [$block getBTerms] {
  if {[string match host_* [$port getName]]} { lappend hosts $port }
}
if {![llength $hosts]} { error "eco_revb: no host_* ports" }
foreach port $hosts {
  set input [expr {[$port getIoType] eq "INPUT"}]
  set net [$port getNet]
  set chain {}
  set hub ""
  while {$hub eq ""} {
    set next ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] != $input} { set next [$pin getInst] }
    }
    if {$next eq "" || [llength [$net getITerms]] != 2 - [llength [$net getBTerms]]} {
      error "eco_revb: the chain of [$port getName] branches or ends at net [$net getName]"
    }
    set master [[$next getMaster] getName]
    if {[string match host_hub_* [$next getName]]} {
      set hub $next
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend chain $next
      set net [[$next findITerm [expr {$input ? "Y" : "A"}]] getNet]
    } else {
      error "eco_revb: [$next getName] ($master) on the chain of [$port getName] is no buffer or inverter"
    }
  }
  dict set chains [$port getName] [list $hub $chain]
}

# Two more repeaters on host_ntf_tready and host_cmd_tdata[18]
# Inside home host_ntf_tready reaches the notification queue's output register and takes 160 ps
# of its budget there, against 60 to 90 ps for a command input. So its chain takes seven
# repeaters over the east edge's 560 um, as an output's does. Sign-off read the chain of
# host_cmd_tdata[18] 4.7 ps short with five (signoff-r15 on revb-r16), 23 ps slower than the
# flow's timer on the same wires, whose stages ran 105 to 140 um with up to half on M4, so it
# takes seven as well. The chains are inverters, so repeaters come in pairs, and the four cells
# stay within rev B's 3%.
foreach name {host_ntf_tready host_cmd_tdata[18]} {
  set suffix [string map {[ _ ] {}} $name]
  lassign [dict get $chains $name] hub chain
  set outer [lindex $chain 0]
  set master [$outer getMaster]
  set net [[$outer findITerm Y] getNet]
  set next_pin ""
  foreach pin [$net getITerms] { if {[$pin getInst] ne $outer} { set next_pin $pin } }
  set held_now [list [$next_pin getInst] $outer $net]
  foreach object $held_now { $object setDoNotTouch 0 }
  $next_pin disconnect
  set added {}
  foreach step {1 2} {
    set inst [odb::dbInst_create $block $master host_repeater_extra_${step}_$suffix]
    $inst setLocation {*}[$outer getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block host_stage_extra_${step}_$suffix]
    [$inst findITerm Y] connect $net
    lappend added $inst
  }
  $next_pin connect $net
  foreach object [concat $held_now $added] { $object setDoNotTouch 1 }
  foreach inst $added { [[$inst findITerm Y] getNet] setDoNotTouch 1 }
  dict set chains $name [list $hub [concat [list $outer] $added [lrange $chain 1 end]]]
  puts "flow: revb: $name has [llength [lindex [dict get $chains $name] 1]] repeaters"
}

# Place the pins on the east edge in rev A's order and pitch
# The group is moved only as far as it must to lie within the window, and the pitch shrinks
# only if the group is taller than the window.
set pins {}
foreach port $hosts {
  set box [$port getBBox]
  lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$port getName] \
    [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}] [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer]]
}
set pins [lsort -real -index 0 $pins]
set first [lindex $pins 0 0]
set last [lindex $pins end 0]
set scale [expr {$last > $first ? min(1.0, ($window_y1 - $window_y0) / ($last - $first)) : 1.0}]
set shift [expr {min(max($window_y0 - $first, 0), $window_y1 - ($first + $scale * ($last - $first)))}]
foreach entry $pins {
  lassign $entry y name width height layer
  set y [expr {$first + $shift + $scale * ($y - $first)}]
  set port_size [list [expr {max($width, $height)}] [expr {min($width, $height)}]]
  place_pin -pin_name $name -layer [$layer getName] -location [list [expr {$die_x1 - [lindex $port_size 0] / 2}] $y] \
    -pin_size $port_size -force_to_die_boundary
}
puts [format "flow: revb: %d host pins on the east edge from %.3f to %.3f um" [llength $pins] \
  [expr {$first + $shift}] [expr {$first + $shift + $scale * ($last - $first)}]]

# Move each chain east of its hub
# The cells from the hub out to the outermost repeater stand at even steps between the hub and
# the pin, counted from the hub as in rev A, the outermost beside the pin as its port buffer,
# and any other port buffers beside the pin too.
# Each repeater keeps its row; legalization then moves it the least.
set core_x1 [expr {[$core xMax] / double($dbu)}]
set moved 0
dict for {name entry} $chains {
  lassign $entry hub chain
  set port [$block findBTerm $name]
  set pin_x [expr {[[$port getBBox] xMin] / double($dbu)}]
  set pin_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2.0 / $dbu}]
  set hub_x [expr {[lindex [$hub getLocation] 0] / double($dbu)}]
  set port_side 0
  while {$port_side < [llength $chain] && ![string match host_repeater_* [[lindex $chain $port_side] getName]]} {
    incr port_side
  }
  set spaced [lreverse [lrange $chain $port_side end]]
  for {set stage 1} {$stage <= [llength $spaced]} {incr stage} {
    set inst [lindex $spaced $stage-1]
    set x [expr {$hub_x + $stage * ($pin_x - $hub_x) / [llength $spaced]}]
    $inst setLocation [expr {round($x * $dbu)}] [lindex [$inst getLocation] 1]
    $inst setPlacementStatus PLACED
    incr moved
  }
  foreach inst [lrange $chain 0 [expr {$port_side - 1}]] {
    set x [expr {$core_x1 - [[$inst getMaster] getWidth] / double($dbu)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "flow: revb: $moved host chain cells moved east of their hubs"

# Route the strip's nets along the chains' new path again with them
# Routed alone around rev A's wires, the chains took M2 and jogs where the east strip's M4 and
# M6 were taken, and the notification outputs missed by up to 47 ps. Every signal net whose
# wires lie within the strip and run at least 20 um east of the westmost hub is routed again
# with the chains, as all were routed together in rev A.
set hub_x0 [$die xMax]
dict for {name entry} $chains { set hub_x0 [expr {min($hub_x0, [[[lindex $entry 0] getBBox] xMin])}] }
set ripped 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {[$box yMin] < $strip_y0 * $dbu || [$box yMax] > $strip_y1 * $dbu} continue
  if {min([$box xMax], [$die xMax]) - max([$box xMin], $hub_x0) < 20 * $dbu} continue
  odb::dbWire_destroy $wire
  lappend rerouted $net
  incr ripped
}
puts [format "flow: revb: %d strip nets east of x %.1f um to be routed again" $ripped [expr {$hub_x0 / double($dbu)}]]

# Drop the placement regions
# They only steered rev A's placement of the hub, repeater and clock trunk cells, and nothing is
# placed by them after this ECO, while OpenROAD's check_placement stops with a vector range
# error on a database that holds them. Unchanged cells stay locked through legalization.
foreach group [$block getGroups] {
  set name [$group getName]
  set region [$group getRegion]
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} { odb::dbRegion_destroy $region }
  puts "flow: revb: placement region $name dropped"
}
