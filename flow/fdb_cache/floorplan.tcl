# fdb_cache floorplan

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

# Find each lane's two SRAMs, ways 0 to 3 in the low one and 4 to 7 in the high one
set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  if {![regexp {g_lane\\?\[(\d)\\?\].*u_sram_(low|high)} [$inst getName] -> lane half]} {
    error "fdb_cache floorplan: no lane in SRAM name [$inst getName]"
  }
  set ram($lane,$half) [$inst getName]
  incr found
}
if {$found != 8} { error "fdb_cache floorplan: expected 8 SRAMs, found $found" }
set ram_width 33.25
set ram_height 46.8

# Lane columns
# Every lane's pins face east on the west half (mirrored, MY) and west on the east half, so
# lanes 0 and 3 each have a channel of their own beside the die edge and lanes 1 and 2 share
# the middle with the miss CAM. A channel holds its lane's read capture flops and tag
# compares beside 512 pins on M4 in each macro. Facing pairs across a 24 um channel left
# 29% of the die over its routing capacity. The outer channels are 24 um, which leaves the
# middle, with its two pin edges, about 65 um.
set macro_halo 2.16
set lane_channel 24.0
set column_x [list \
  $core_x0 \
  [expr {$core_x0 + $ram_width + $lane_channel}] \
  [expr {$core_x1 - 2 * $ram_width - $lane_channel}] \
  [expr {$core_x1 - $ram_width}]]
set column_orient {MY MY R0 R0}

# Stack each lane's two macros in the middle of the core height, ways 0 to 3 on top, leaving
# the pipe registers a band to the north and the network logic a band to the south
# Over a macro only M5 and M6 are free, so a 16 um channel between the two rows carries the
# wires between the lanes and the middle on M2 to M6. Without it they crossed the macros on M6
# and shorted there.
set row_channel 16.0
set stack_height [expr {2 * $ram_height + $row_channel}]
set stack_y [expr {$core_y0 + ($core_y1 - $core_y0 - $stack_height) / 2}]

# Thin the cells in the row channels
# The wires between the outer lanes and the middle cross the inner lanes in the channel between
# their macro rows, where global routing overflowed most: 685 tracks over 586 gcell edges in
# fdb_cache-r19, 360 with the row channels held to 30% and 43 with the middle at 50% as well.
set row_channel_y0 [expr {$stack_y + $ram_height}]
foreach lane {0 1 2 3} {
  set x [lindex $column_x $lane]
  set thin [odb::dbBlockage_create $block [expr {round(($x - $macro_halo) * $dbu)}] [expr {round($row_channel_y0 * $dbu)}] \
    [expr {round(($x + $ram_width + $macro_halo) * $dbu)}] [expr {round(($row_channel_y0 + $row_channel) * $dbu)}]]
  $thin setSoft
  $thin setMaxDensity 30
}

# Thin the cells in the middle channel
# Lanes 1 and 2 bring 1,024 pins each to the middle, beside the miss CAM and the result queue,
# and global routing overflowed along lane 1's edge and in the middle once the row channels
# were thinned.
set thin [odb::dbBlockage_create $block [expr {round(([lindex $column_x 1] + $ram_width) * $dbu)}] [expr {round($stack_y * $dbu)}] \
  [expr {round([lindex $column_x 2] * $dbu)}] [expr {round(($stack_y + $stack_height) * $dbu)}]]
$thin setSoft
$thin setMaxDensity 50

# Place on the site and row grid
proc on_grid {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}
foreach lane {0 1 2 3} {
  set x [on_grid [lindex $column_x $lane] $core_x0 $site_width]
  foreach half {low high} row {1 0} {
    set y [on_grid [expr {$stack_y + $row * ($ram_height + $row_channel)}] $core_y0 $row_height]
    place_macro -macro_name $ram($lane,$half) -location [list $x $y] -orientation [lindex $column_orient $lane]
    puts "flow: lane $lane $half ways at $x $y [lindex $column_orient $lane]"
  }
}

# Pins, on the M5 tracks
# Pipe ports in the middle of the north edge above the pipe registers, the clock and core reset
# at its centre. Network ports in the middle of the south edge, the ring from the west and to
# the east as it runs between caches, scan and test pins beside them.
set pin_depth 0.4
set track [on_grid $middle 0.012 0.048]
place_pin -pin_name clk -layer M5 -location [list $track $die_y1] -pin_size [list 0.024 $pin_depth]
place_pin -pin_name rst_n -layer M5 -location [list [expr {$track + 0.96}] $die_y1] -pin_size [list 0.024 $pin_depth]

set pipe_pins {}
set network_pins {}
set ring_in_pins {}
set ring_out_pins {}
set test_pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  switch -glob -- $name {
    clk - rst_n {}
    pipe_* { lappend pipe_pins $name }
    req_* - fill_* - inv_* { lappend network_pins $name }
    ring_in_* - ring_clk - ring_rst_n { lappend ring_in_pins $name }
    ring_out_* { lappend ring_out_pins $name }
    default { lappend test_pins $name }
  }
}
set_io_pin_constraint -pin_names $pipe_pins -region [format "top:%.2f-%.2f" [expr {$middle - 70}] [expr {$middle + 70}]]
set_io_pin_constraint -pin_names $network_pins -region [format "bottom:%.2f-%.2f" [expr {$middle - 60}] [expr {$middle + 60}]]
set_io_pin_constraint -pin_names $ring_in_pins -region [format "bottom:%.2f-%.2f" 5 [expr {$middle - 85}]]
set_io_pin_constraint -pin_names $ring_out_pins -region [format "bottom:%.2f-%.2f" [expr {$middle + 85}] [expr {$die_x1 - 5}]]
set_io_pin_constraint -pin_names $test_pins -region [format "bottom:%.2f-%.2f" 5 [expr {$die_x1 - 5}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
