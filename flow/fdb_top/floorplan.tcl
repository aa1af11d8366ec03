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

# Keep the top's cells in the band
# Rows outside the band go, so the margins, the channels between caches and the strip's edges
# beside the partitions' pin rows hold no cells, rails or taps. Hard blockages cover the same
# area for the placer.
set kept_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$y0 >= $band_y0 - 1e-6 && $y1 <= $band_y1 + 1e-6} {
    incr kept_rows
  } else {
    odb::dbRow_destroy $row
  }
}
puts "flow: $kept_rows rows in the band"
proc block_area {x0 y0 x1 y1} {
  global block dbu
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
block_area $core_x0 $core_y0 $core_x1 $band_y0
block_area $core_x0 $band_y1 $core_x1 $core_y1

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

# Host streams on the west edge at the height of the strip
# Ring and test ports along the south edge, the ring in the west half where home's ring pins are
set_io_pin_constraint -pin_names $host_pins -region [format "left:%.2f-%.2f" [expr {$strip_y0 + 1}] [expr {$strip_y1 - 1}]]
set_io_pin_constraint -pin_names $ring_pins -region [format "bottom:%.2f-%.2f" 10 [expr {$middle - 10}]]
set_io_pin_constraint -pin_names $test_pins -region [format "bottom:%.2f-%.2f" 10 [expr {$die_x1 - 10}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
puts "flow: [llength $host_pins] host pins west, [llength $ring_pins] ring pins and [llength $test_pins] test pins south"

# Buffer each host net once at the middle of the strip
# The buffers stand in a region of the band above home's host pins and stay in both revisions,
# so the rev B move to the east edge rebuilds only the wire and repeaters between them and the
# edge pins.
set buffer_master BUFx4_ASAP7_75t_R
set hub_row ""
foreach row [$block getRows] {
  if {$hub_row eq "" || abs([[$row getBBox] yMin] - ($band_y0 + $band_y1) / 2 * $dbu) < abs([[$hub_row getBBox] yMin] - ($band_y0 + $band_y1) / 2 * $dbu)} {
    set hub_row $row
  }
}
set hub_y [expr {[[$hub_row getBBox] yMin] / double($dbu)}]
set hub_x0 $die_x1
set hub_x1 0
set hubs {}
foreach name [lsort -dictionary $host_pins] {
  set net [[$block findBTerm $name] getNet]
  set home_pin ""
  foreach pin [$net getITerms] { if {[$pin getInst] eq $home} { set home_pin $pin } }
  if {$home_pin eq ""} { error "fdb_top floorplan: host port $name does not reach home" }
  set box [$home_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set hub_x0 [expr {min($hub_x0, $x)}]
  set hub_x1 [expr {max($hub_x1, $x)}]
  set safe [string map {[ _ ] {}} $name]
  lappend hubs [insert_buffer -buffer_cell $buffer_master -net [$net getName] \
    -location [list $x $hub_y] -buffer_name host_hub_$safe -net_name host_hub_$safe]
}
set region [odb::dbRegion_create $block host_hub]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($hub_x0 - 10) * $dbu)}] [expr {round($band_y0 * $dbu)}] \
  [expr {round(($hub_x1 + 10) * $dbu)}] [expr {round($band_y1 * $dbu)}]
set group [odb::dbGroup_create $region host_hub]
foreach buffer $hubs {
  set inst [$block findInst [get_name $buffer]]
  lassign [$inst getLocation] x y
  $inst setOrient [$hub_row getOrient]
  $inst setLocation $x [[$hub_row getBBox] yMin]
  $group addInst $inst
}
puts [format "flow: %d host nets buffered between x %.1f and %.1f um" [llength $hubs] $hub_x0 $hub_x1]
