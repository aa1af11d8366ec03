# fdb_top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]
set middle [expr {$die_x1 / 2}]
set middle_y [expr {$die_y1 / 2}]
puts [format "flow: die %.3f x %.3f um, strip %.2f to %.2f um, band %.2f to %.2f um, channels %.3f um" \
  $die_x1 $die_y1 $strip_y0 $strip_y1 $band_y0 $band_y1 $channel]

# Find the partitions
set home ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fdb_cache"} {
    if {![regexp {^u_cache(\d)$} [$inst getName] -> pipe]} { error "fdb_top floorplan: unknown cache [$inst getName]" }
    set cache($pipe) $inst
  } elseif {$master eq "fdb_home"} {
    set home $inst
  }
}
if {[array size cache] != 4 || $home eq ""} { error "fdb_top floorplan: expected four caches and home" }

# Place the caches west to east in pipe order, unmirrored, and home under them
for {set pipe 0} {$pipe < 4} {incr pipe} {
  set x [expr {$partition_x + $pipe * $cache_step}]
  place_macro -macro_name [$cache($pipe) getName] -location [list $x $cache_y] -orientation R0 -exact
  $cache($pipe) setPlacementStatus FIRM
  puts [format "flow: u_cache%d at %.3f %.3f" $pipe $x $cache_y]
}
place_macro -macro_name [$home getName] -location [list $partition_x $home_y] -orientation R0 -exact
$home setPlacementStatus FIRM
puts [format "flow: u_home at %.3f %.3f" $partition_x $home_y]

# Keep the top's cells in the band and the port buffers in the margins
# Rows outside the band and the two margins go, so the channels between caches and the strip's
# edges beside the partitions' pin rows hold no cells, rails or taps. The north margin keeps its
# rows above the caches' halos for the clock trunk, the reset buffers and the pipe port buffers,
# and the south margin its rows below home's halo for the other port buffers. Hard blockages
# cover the rest for the placer, and each margin is fenced for its own cells.
set south_y1 [snap_down [expr {$home_y - $macro_halo}] $core_margin $row_height]
set kept_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {($y0 >= $band_y0 - 1e-6 && $y1 <= $band_y1 + 1e-6) || $y0 >= $trunk_y0 - 1e-6 || $y1 <= $south_y1 + 1e-6} {
    incr kept_rows
  } else {
    odb::dbRow_destroy $row
  }
}
puts "flow: $kept_rows rows in the band and the margins"
proc block_area {x0 y0 x1 y1} {
  global block dbu
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
block_area $core_x0 $south_y1 $core_x1 $band_y0
block_area $core_x0 $band_y1 $core_x1 $trunk_y0

proc fence {name y0 y1} {
  global block dbu core_x0 core_x1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  return [odb::dbGroup_create $region $name]
}
set trunk_group [fence clock_trunk $trunk_y0 $core_y1]
set south_group [fence south_ports $core_y0 $south_y1]

# Clock and core reset at the middle of the north edge, over the channel between caches 1 and 2
proc on_track {x} { expr {0.012 + round(($x - 0.012) / 0.048) * 0.048} }
set pin_depth 0.4
set pin_y [expr {$die_y1 - $pin_depth / 2}]
place_pin -pin_name clk -layer M5 -location [list [on_track $middle] $pin_y] -pin_size [list 0.024 $pin_depth]
place_pin -pin_name rst_n -layer M5 -location [list [on_track [expr {$middle + 1.008}]] $pin_y] -pin_size [list 0.024 $pin_depth]

# Pipe pins straight above their cache's own pins
# Each top pin stands at the x of the cache pin that it drives or reads, so the wire is a
# straight drop on M5 across the north margin.
set pipe_pins 0
for {set pipe 0} {$pipe < 4} {incr pipe} {
  foreach pin [$cache($pipe) getITerms] {
    set name [[$pin getMTerm] getName]
    if {![string match pipe_* $name]} continue
    set port "pipe$pipe[string range $name 4 end]"
    if {[$block findBTerm $port] eq "NULL"} { error "fdb_top floorplan: no port $port for u_cache$pipe/$name" }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer M5 -location [list $x $pin_y] -pin_size [list 0.024 $pin_depth]
    incr pipe_pins
  }
}
puts "flow: $pipe_pins pipe pins above their caches"

# Sort the other ports by edge
set host_pins {}
set ring_pins {}
set test_pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  switch -glob -- $name {
    clk - rst_n - pipe* {}
    host_* { lappend host_pins $name }
    ring_* { lappend ring_pins $name }
    scan_* - test_mode { lappend test_pins $name }
    default { error "fdb_top floorplan: no edge for port $name" }
  }
}

# South pins straight below the partition pin that each one alone reaches
# A scan or ring port wired to one partition pin stands at that pin's x, so its port buffer and
# wire stay short. An output of home's ring-clock chain placed 300 um away broke the slew limit.
set south_pin_y [expr {$pin_depth / 2}]
set taken {}
set direct 0
foreach name [concat $ring_pins $test_pins] {
  set net [[$block findBTerm $name] getNet]
  set pins [$net getITerms]
  if {[llength $pins] != 1 || ![[[[lindex $pins 0] getInst] getMaster] isBlock]} continue
  set box [[lindex $pins 0] getBBox]
  set x [on_track [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  while {[dict exists $taken $x]} { set x [on_track [expr {$x + 0.048}]] }
  dict set taken $x 1
  place_pin -pin_name $name -layer M5 -location [list $x $south_pin_y] -pin_size [list 0.024 $pin_depth]
  set ring_pins [lsearch -all -inline -exact -not $ring_pins $name]
  set test_pins [lsearch -all -inline -exact -not $test_pins $name]
  incr direct
}
puts "flow: $direct south pins below their partition pins"

# Host streams on the west edge at the height of the strip
# Other ring and test ports along the south edge, the ring in the west half where home's ring
# pins are
set_io_pin_constraint -pin_names $host_pins -region [format "left:%.2f-%.2f" [expr {$strip_y0 + 1}] [expr {$strip_y1 - 1}]]
if {[llength $ring_pins]} {
  set_io_pin_constraint -pin_names $ring_pins -region [format "bottom:%.2f-%.2f" 10 [expr {$middle - 10}]]
}
set_io_pin_constraint -pin_names $test_pins -region [format "bottom:%.2f-%.2f" 10 [expr {$die_x1 - 10}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
puts "flow: [llength $host_pins] host pins west, [llength $ring_pins] ring pins and [llength $test_pins] test pins south by the pin placer"

# Buffer the host nets
# Each host net gets a cell in a region of the band above home's host pins and a chain of
# repeaters along the strip toward its edge, the last beside the host pin as its port buffer, all
# held from repair. The wires stay at single width: double width and spacing on M6 broke the
# deck's spacing and bend rules and gained about 10 ps (fdb_top-r13, run signoff-r1). In rev B
# the cells above home stay and only the repeaters move east.
# Over a 100 um stage the chains spent about 40 ps in the wire and 15 ps in the inverter. With
# five repeaters on every chain sign-off missed the notification outputs by up to 10 ps and met
# the host inputs, host_ntf_tready aside, by more than 30 ps. So the outputs take seven and the
# inputs keep five, since rev B moves every repeater and may change at most 3% of the top's cells.
set buffer_master INVx13_ASAP7_75t_SL
array set repeaters {out 7 in 5}

# Keep the host regions to the band's south rows, as many as the host wires need on M6
# The placer keeps every other cell out of a region. Regions as tall as the band stood as walls
# across it, and the network logic piled up against the hub region's west side, where global
# routing overflowed most. In 15 rows the chains' wires ran in 4 um of height, where M6 has 63
# tracks, and the router put a third of their length on M4, which has 1.7 times the resistance.
# The outputs' repeaters take the south half of these rows and the inputs' the north half, so
# that the two sets of stage regions do not overlap.
set m6_pitch [expr {[[[ord::get_db_tech] findLayer M6] getPitch] / double($dbu)}]
set host_rows [expr {int(ceil([llength $host_pins] * $m6_pitch / $row_height))}]
set host_y0 $band_y0
set host_y1 [expr {$band_y0 + $host_rows * $row_height}]
set host_split [expr {$band_y0 + ($host_rows / 2) * $row_height}]
array set direction_y0 [list out $host_y0 in $host_split]
array set direction_y1 [list out $host_split in $host_y1]
proc add_region {name x0 x1 {y0 ""} {y1 ""}} {
  global block dbu host_y0 host_y1
  if {$y0 eq ""} { set y0 $host_y0 }
  if {$y1 eq ""} { set y1 $host_y1 }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  return [odb::dbGroup_create $region $name]
}
set held {}

# Find home's host pins
set hub_x0 $die_x1
set hub_x1 0
foreach name [lsort -dictionary $host_pins] {
  set net [[$block findBTerm $name] getNet]
  set home_pin($name) ""
  foreach pin [$net getITerms] { if {[$pin getInst] eq $home} { set home_pin($name) $pin } }
  if {$home_pin($name) eq ""} { error "fdb_top floorplan: host port $name does not reach home" }
  set box [$home_pin($name) getBBox]
  set hub_x0 [expr {min($hub_x0, [$box xMin] / double($dbu))}]
  set hub_x1 [expr {max($hub_x1, [$box xMax] / double($dbu))}]
}
set hub_group [add_region host_hub [expr {$hub_x0 - 10}] [expr {$hub_x1 + 10}]]

# Space each net's repeaters evenly between its own hub and the west edge
# Regions on one grid made the first stage 135 um long for the hubs at the east end of home's
# host pins, and 50 um for others. Each stage's region spans the even positions of every hub,
# and placement moves each repeater to its own even position (space_host_repeaters). The last
# stage stands beside the pins, in a region as tall as the band, since the pins spread over the
# strip's height.
proc repeater_x {hub_x stage count} {
  global core_x0
  expr {$hub_x - $stage * ($hub_x - $core_x0) / $count}
}
foreach direction {out in} {
  set count $repeaters($direction)
  for {set stage 1} {$stage < $count} {incr stage} {
    set group($direction,$stage) [add_region host_repeater_${direction}_$stage \
      [expr {[repeater_x $hub_x0 $stage $count] - 10}] [expr {[repeater_x $hub_x1 $stage $count] + 10}] \
      $direction_y0($direction) $direction_y1($direction)]
  }
}
set port_region [odb::dbRegion_create $block host_port]
$port_region setRegionType INCLUSIVE
odb::dbBox_create $port_region [expr {round($core_x0 * $dbu)}] [expr {round($band_y0 * $dbu)}] \
  [expr {round(($core_x0 + 12) * $dbu)}] [expr {round($band_y1 * $dbu)}]
set port_group [odb::dbGroup_create $port_region host_port]
foreach direction {out in} { set group($direction,$repeaters($direction)) $port_group }

# Chain each net from home's pin to its port: the hub, then the repeaters outward
# The chain is built cell by cell, since it may invert, and it must then invert an even number
# of times.
foreach direction {out in} {
  if {[string match INV* $buffer_master] && $repeaters($direction) % 2 == 0} {
    error "fdb_top floorplan: a chain of [expr {$repeaters($direction) + 1}] inverters would invert the host nets"
  }
}
proc chain_cell {name x y group} {
  global block buffer_master held
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
  $inst setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
  $inst setPlacementStatus PLACED
  $group addInst $inst
  lappend held $inst
  return $inst
}
set hub_y [expr {($host_y0 + $host_y1) / 2}]
foreach name [lsort -dictionary $host_pins] {
  set port [$block findBTerm $name]
  set safe [string map {[ _ ] {}} $name]
  set box [$home_pin($name) getBBox]
  set hub_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set direction [expr {[$port getIoType] eq "INPUT" ? "in" : "out"}]
  set count $repeaters($direction)
  set stage_y [expr {($direction_y0($direction) + $direction_y1($direction)) / 2}]

  # Cells from home outward, home's pin on a net of its own
  set cells [list [chain_cell host_hub_$safe $hub_x $hub_y $hub_group]]
  for {set stage 1} {$stage <= $count} {incr stage} {
    lappend cells [chain_cell host_repeater_${stage}_$safe [repeater_x $hub_x $stage $count] $stage_y $group($direction,$stage)]
  }
  set port_net [$port getNet]
  $home_pin($name) disconnect
  set net [odb::dbNet_create $block host_home_$safe]
  $home_pin($name) connect $net

  # Wire them in the signal's direction, the port keeping its own net at the far end
  if {$direction eq "in"} {
    set order [lreverse $cells]
    set nets [list $port_net]
    for {set stage $count} {$stage > 0} {incr stage -1} { lappend nets [odb::dbNet_create $block host_stage_${stage}_$safe] }
    lappend nets $net
  } else {
    set order $cells
    set nets [list $net]
    for {set stage 1} {$stage <= $count} {incr stage} { lappend nets [odb::dbNet_create $block host_stage_${stage}_$safe] }
    lappend nets $port_net
  }
  foreach cell $order input [lrange $nets 0 end-1] output [lrange $nets 1 end] {
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $output
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} { [$pin getNet] setDoNotTouch 1 }
  }
}
puts [format "flow: %d host nets buffered above home between x %.1f and %.1f um, with %d repeaters on an output and %d on an input, in %d rows" \
  [llength $host_pins] $hub_x0 $hub_x1 $repeaters(out) $repeaters(in) $host_rows]

# Put the new buffers on the rows, so that they reach the rails before placement
set mid_row ""
foreach row [$block getRows] {
  if {$mid_row eq "" || abs([[$row getBBox] yMin] - $hub_y * $dbu) < abs([[$mid_row getBBox] yMin] - $hub_y * $dbu)} { set mid_row $row }
}
foreach inst [$block getInsts] {
  if {![string match host_hub_* [$inst getName]] && ![string match host_repeater_* [$inst getName]]} continue
  lassign [$inst getLocation] bx by
  $inst setOrient [$mid_row getOrient]
  $inst setLocation $bx [[$mid_row getBBox] yMin]
}

# Buffer the core reset along the north margin
# The caches take rst_n beside their clock pins on their north edges. Its buffers stand in the
# margin above them and are held from repair, which would otherwise route the reset down to
# the band and back up, about 840 um to cache 3.
set margin_y [expr {($trunk_y0 + $core_y1) / 2}]
set reset_buffers {}
set spine [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [get_pins u_cache*/rst_n] \
  -location [list $middle $margin_y] -buffer_name reset_spine -net_name reset_spine]
lappend reset_buffers $spine
for {set pipe 0} {$pipe < 4} {incr pipe} {
  set pin [$cache($pipe) findITerm rst_n]
  lassign [$pin getAvgXY] found x y
  lappend reset_buffers [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [get_pins u_cache$pipe/rst_n] \
    -location [list [expr {$x / double($dbu)}] $margin_y] -buffer_name reset_cache$pipe -net_name reset_cache$pipe]
}
# Put them on the margin row nearest their level, so that they reach its rails
set margin_row ""
foreach row [$block getRows] {
  if {$margin_row eq "" || abs([[$row getBBox] yMin] - $margin_y * $dbu) < abs([[$margin_row getBBox] yMin] - $margin_y * $dbu)} { set margin_row $row }
}
foreach buffer $reset_buffers {
  set inst [$block findInst [get_name $buffer]]
  lassign [$inst getLocation] bx by
  $inst setOrient [$margin_row getOrient]
  $inst setLocation $bx [[$margin_row getBBox] yMin]
  $trunk_group addInst $inst
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
puts "flow: [llength $reset_buffers] reset buffers in the north margin"

# Buffer every other port beside its pin
# Each buffer starts at its pin's x on the margin next to the pin, inside that margin's fence.
# Host ports have theirs at the end of their repeater chains, and clock ports none.
set port_master BUFx4_ASAP7_75t_R
set north_y [expr {($trunk_y0 + $core_y1) / 2}]
set south_y [expr {($core_y0 + $south_y1) / 2}]
set edge_buffers {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] ne "SIGNAL" || $name in {clk ring_clk} || [string match host_* $name]} continue
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set north [expr {[$box yMin] / double($dbu) > $middle_y}]
  set safe [string map {[ _ ] {}} $name]
  set buffer [insert_buffer -buffer_cell $port_master -net [$port getNet] -location [list $x [expr {$north ? $north_y : $south_y}]] \
    -buffer_name port_$safe -net_name port_$safe]
  set inst [$block findInst [get_name $buffer]]
  if {$north} { $trunk_group addInst $inst } else { $south_group addInst $inst }
  lappend edge_buffers $inst
}

# Put them on their margin's middle row, so that they reach the rails before placement
foreach inst $edge_buffers {
  lassign [$inst getLocation] bx by
  set best ""
  foreach row [$block getRows] {
    if {$best eq "" || abs([[$row getBBox] yMin] - $by) < abs([[$best getBBox] yMin] - $by)} { set best $row }
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $bx [[$best getBBox] yMin]
}

# Hold the port nets that reach one partition pin
# A pipe pin's buffer wires straight down to its cache's pin, and the cache closes the path
# alone. A hold buffer that repair put on such a net was legalized in the band, 240 um away,
# and broke setup. A south port of a cache crosses home's row on M7, so its net gets a repeater
# in the band's top row below the cache's pin, and is held too. Left to repair, such a net was
# buffered back and forth between the band and the south margin.
set held_nets 0
set band_repeaters 0
set band_row ""
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {$row_y < $band_y1 * $dbu && ($band_row eq "" || $row_y > [[$band_row getBBox] yMin])} { set band_row $row }
}
foreach inst $edge_buffers {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set others [lsearch -all -inline -exact -not [$net getITerms] $pin]
    if {[llength $others] != 1 || ![[[[lindex $others 0] getInst] getMaster] isBlock]} continue
    lassign [[lindex $others 0] getAvgXY] found px py
    lassign [$inst getLocation] bx by
    if {abs($py - $by) >= 20 * $dbu} {
      set repeater [insert_buffer -buffer_cell $port_master -net [$net getName] \
        -location [list [expr {$px / double($dbu)}] [expr {[[$band_row getBBox] yMin] / double($dbu)}]] \
        -buffer_name band_[$inst getName] -net_name band_[$inst getName]]
      set repeater [$block findInst [get_name $repeater]]
      $repeater setOrient [$band_row getOrient]
      $repeater setLocation [lindex [$repeater getLocation] 0] [[$band_row getBBox] yMin]
      $repeater setDoNotTouch 1
      foreach end [$repeater getITerms] {
        if {[$end getNet] ne "NULL" && [[$end getNet] getSigType] eq "SIGNAL"} { [$end getNet] setDoNotTouch 1 }
      }
      incr band_repeaters
    }
    $net setDoNotTouch 1
    incr held_nets
  }
}
foreach inst $edge_buffers { $inst setDoNotTouch 1 }
puts "flow: [llength $edge_buffers] port buffers in the margins, $held_nets of their nets held from repair, $band_repeaters with a repeater in the band"
