# fdb_home floorplan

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

# Find each SRAM's shard, bank and word column
set found 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    if {![regexp {g_shard\\?\[(\d)\\?\].*g_bank\\?\[(\d)\\?\].*g_word\\?\[(\d)\\?\]} $name -> shard bank word]} {
      error "fdb_home floorplan: no shard, bank or word in SRAM name $name"
    }
    set data_ram($shard,$bank,$word) $name
  } elseif {$master eq "fakeram_256x64"} {
    if {![regexp {g_shard\\?\[(\d)\\?\].*g_bank\\?\[(\d)\\?\].*u_share_sram} $name -> shard bank]} {
      error "fdb_home floorplan: no shard or bank in SRAM name $name"
    }
    set share_ram($shard,$bank) $name
  } else {
    continue
  }
  incr found
}
if {$found != 40} { error "fdb_home floorplan: expected 40 SRAMs, found $found" }
set ram_width 16.72
set data_height 84.0
set share_height 42.0

# Shard columns
# Each shard holds four word columns, and each column is a mirrored pair: bank 0 in MY with its
# pins on the east edge, a 14 um channel for the bank mux and the capture flops, and bank 1 in R0
# with its pins on the west edge. The two sharer macros stand stacked in the middle of the shard,
# in MY, with their pins facing a channel that holds the shard's control logic. Macros whose pin-
# free edges meet stand one halo apart, and that gap is blocked so that no row is left there
# without a tap. From west to east a shard reads: pair 0, pair 1, sharer stack, control channel,
# pair 2, pair 3.
set macro_halo 2.16
set pair_channel 14.0
set gap $macro_halo
set pair_width [expr {2 * $ram_width + $pair_channel}]
set shard_width [expr {($core_x1 - $core_x0 + $gap) / 4}]
set control_channel [expr {$shard_width - 4 * $pair_width - $ram_width - 4 * $gap}]
puts [format "flow: shard %.2f um wide, pair channel %.2f um, control channel %.2f um" \
  $shard_width $pair_channel $control_channel]

proc on_grid {value origin pitch} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

# Block one pin-free gap between macros
proc block_gap {x0 y0 x1 y1} {
  global block dbu
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Place one macro on the site and row grid
proc place_ram {name x y orient} {
  global core_x0 core_y0 site_width row_height
  set x [on_grid $x $core_x0 $site_width]
  set y [on_grid $y $core_y0 $row_height]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  return $x
}

# Place the macros on the south side of the row, leaving the north band to the request queues,
# the network ports and the learn and host unit
set ram_y $core_y0
set shard_x {}
for {set shard 0} {$shard < 4} {incr shard} {
  set x [expr {$core_x0 + $shard * $shard_width}]
  lappend shard_x $x
  foreach word {0 1 control 2 3} {
    if {$word eq "control"} {
      # Stack the sharer macros, bank 0 to the south, pins east
      place_ram $share_ram($shard,0) $x $ram_y MY
      set upper_y [expr {$ram_y + $share_height + $gap}]
      place_ram $share_ram($shard,1) $x $upper_y MY
      block_gap $x [expr {$ram_y + $share_height}] [expr {$x + $ram_width}] $upper_y
      puts "flow: shard $shard sharer stack at [format %.2f $x]"
      set x [expr {$x + $ram_width + $control_channel}]
      continue
    }
    set west [place_ram $data_ram($shard,0,$word) $x $ram_y MY]
    set east [place_ram $data_ram($shard,1,$word) [expr {$x + $ram_width + $pair_channel}] $ram_y R0]
    puts [format "flow: shard %d word %d at %.2f and %.2f" $shard $word $west $east]
    set x [expr {$x + $pair_width}]
    if {$word < 3 || $shard < 3} {
      block_gap $x $ram_y [expr {$x + $gap}] [expr {$ram_y + $data_height}]
      set x [expr {$x + $gap}]
    }
  }
}

# Pins
# The clock and the core reset at the middle of the north edge. Each shard's request, fill and
# invalidation ports on the north edge above its own shard, clear of the middle, where the host
# streams of the learn and host unit stand. Ring, ring clock and reset, scan and test pins along
# the south edge.

# Snap the clock and core reset onto the M5 tracks
# The middle of the edge need not lie on them, and the router finds no access
# point for a pin between tracks.
set pin_depth 0.4
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch
set m5_origin [expr {$m5_origin / double($dbu)}]
set m5_pitch [expr {$m5_pitch / double($dbu)}]
set clock_x [on_grid $middle $m5_origin $m5_pitch]
set reset_x [expr {$clock_x + 21 * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_y1] -pin_size [list 0.024 $pin_depth]
place_pin -pin_name rst_n -layer M5 -location [list $reset_x $die_y1] -pin_size [list 0.024 $pin_depth]
puts [format "flow: clk at x %.3f um and rst_n at x %.3f um on the M5 tracks" $clock_x $reset_x]

# Find each shard's slice of the network buses by bit index
foreach bus {req_valid req_ready req_data fill_valid fill_ready fill_data inv_valid inv_ready inv_data} {
  set width($bus) 0
}
foreach port [$block getBTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$port getName] -> bus bit] && [info exists width($bus)]} {
    set width($bus) [expr {max($width($bus), $bit + 1)}]
  }
}
for {set shard 0} {$shard < 4} {incr shard} { set shard_pins($shard) {} }
set host_pins {}
set ring_pins {}
set test_pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && [info exists width($bus)]} {
    lappend shard_pins([expr {$bit / ($width($bus) / 4)}]) $name
    continue
  }
  switch -glob -- $name {
    clk - rst_n {}
    host_* { lappend host_pins $name }
    ring_* { lappend ring_pins $name }
    scan_in* - scan_out* {}
    default { lappend test_pins $name }
  }
}

set host_half 40.0
for {set shard 0} {$shard < 4} {incr shard} {
  set west [expr {[lindex $shard_x $shard] + 10}]
  set east [expr {[lindex $shard_x $shard] + $shard_width - 10}]
  if {$shard == 1} { set east [expr {$middle - $host_half - 5}] }
  if {$shard == 2} { set west [expr {$middle + $host_half + 5}] }
  set_io_pin_constraint -pin_names $shard_pins($shard) -region [format "top:%.2f-%.2f" $west $east]
  puts "flow: shard $shard: [llength $shard_pins($shard)] pins on the north edge"
}
set_io_pin_constraint -pin_names $host_pins \
  -region [format "top:%.2f-%.2f" [expr {$middle - $host_half}] [expr {$middle + $host_half}]]

# The ring enters home from the top's ring_in and leaves for cache 0, so its pins stay in the
# west half; scan_en and test_mode anywhere along the south edge
set_io_pin_constraint -pin_names $ring_pins -region [format "bottom:%.2f-%.2f" 5 [expr {$middle - 10}]]
set_io_pin_constraint -pin_names $test_pins -region [format "bottom:%.2f-%.2f" 5 [expr {$die_x1 - 5}]]

# Keep each chain's scan_in and scan_out together in a column of the south edge
# Chains are stitched in columns ordered by their scan_in pins and end near the south edge, so a
# scan_out placed apart from its scan_in left up to 480 um of wire after the last flop.
set chains [llength [lsearch -all -glob [lmap port [$block getBTerms] { $port getName }] {scan_in*}]]
set column [expr {($die_x1 - 10) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set west [expr {5 + $chain * $column}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region [format "bottom:%.2f-%.2f" $west [expr {$west + $column}]]
}
puts [format "flow: %d scan chains with their pins in columns of %.1f um" $chains $column]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
