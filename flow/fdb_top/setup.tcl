# fdb_top settings

# Partitions as hardened blocks
# The cache and home RTL are not built again at the top. Their timing and outlines come from the
# views written from each partition's finished database and its extracted wires.
set macros {fdb_cache fdb_home}

# The floorplan puts a buffer beside every port in the margins, and the host chains end in one,
# so placement adds none
set port_buffers 0
set black_boxes $macros
set views_root [file dirname $::env(LEVEL_BUILD)]

# Rev B's top reads the rev B views of the partitions that rev B changes by ECO
set revb_partitions {fdb_cache}
proc macro_liberty {macro corner} {
  global views_root revb_partitions
  if {[info exists ::env(REVISION)] && $::env(REVISION) eq "revb" && $macro in $revb_partitions} {
    return $views_root/$macro/views_revb/${macro}_revb_$corner.lib
  }
  return $views_root/$macro/views/${macro}_$corner.lib
}
proc macro_lef {macro} {
  global views_root
  return $views_root/$macro/views/$macro.lef
}

# Read a partition's outline from its LEF
proc macro_size {macro} {
  set in [open [macro_lef $macro]]
  set text [read $in]
  close $in
  if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> width height]} {
    error "fdb_top setup: no SIZE in [macro_lef $macro]"
  }
  return [list $width $height]
}
lassign [macro_size fdb_cache] cache_width cache_height
lassign [macro_size fdb_home] home_width home_height

# Grids
# Partition origins stay on a multiple of 0.192 um in x, the common pitch of M5 and M7, so the
# partitions' M5 pins lie on the top's M5 tracks. Their y stays on the top's row grid.
set row_height 0.270
set track_step 0.192
set core_margin 2.16
proc snap_up {value origin pitch} { expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch} }
proc snap_down {value origin pitch} { expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch} }

# Outline
# The caches stand in a row under the north margin, with channels of at most 12 um, and home
# spans the same width along the south edge. The network strip lies between them. The south
# margin carries the ring and scan nets, and the north margin the clock trunk; the north edge
# clears the 0.2 um by which the partitions' north pins stand out of their outlines.
set end_margin 7.0
set channel_limit 12.0
set south_margin 9.0
set strip_target 45.0
set north_limit 12.0
set pin_overhang 0.2

set cache_step [snap_down [expr {$cache_width + $channel_limit}] 0 $track_step]
set channel [expr {$cache_step - $cache_width}]
set row_width [expr {max(3 * $cache_step + $cache_width, $home_width)}]
set die_width [expr {ceil($row_width + 2 * $end_margin)}]
set partition_x [snap_down [expr {($die_width - $row_width) / 2}] 0 $track_step]
set home_y [snap_up $south_margin $core_margin $row_height]
set strip_y0 [expr {$home_y + $home_height}]
set cache_y [snap_up [expr {$strip_y0 + $strip_target}] $core_margin $row_height]
set strip_y1 $cache_y
set core_top [snap_down [expr {$cache_y + $cache_height + $north_limit - $core_margin}] $core_margin $row_height]
set die_height [expr {$core_top + $core_margin}]
if {$die_height - $cache_y - $cache_height < $pin_overhang + 1.0} {
  error "fdb_top setup: north margin too small for the partitions' pins"
}

# Cell band
# The top's own cells stand in one band in the middle of the strip, clear of the partitions'
# pin rows above and below it, where the network buses enter and leave the partitions.
set band_clearance 8.1
set band_y0 [snap_up [expr {$strip_y0 + $band_clearance}] $core_margin $row_height]
set band_y1 [snap_down [expr {$strip_y1 - $band_clearance}] $core_margin $row_height]

# Rows of the north margin above the caches' halos, for the clock trunk
set macro_halo 2.16
set trunk_y0 [snap_up [expr {$cache_y + $cache_height + $macro_halo}] $core_margin $row_height]

set utilization 0.62
set area_growth 1.25

# Scan chains
# The top's own ten chains take scan_in[106] to [115]: nine on clk and the last on ring_clk.
# The lower ports belong to the partitions.
set scan_chains {clk 9 ring_clk 1}
set scan_first_chain 106
set sync_first_stage {*_sync.stage\\\[0\\\]*}

# Placement
set place_density 0.60

# Routing
# Over the partitions only M7 is free, so every horizontal bus stays in the strip on M4 and M6.
set signal_layers M2-M7
set clock_layers M4-M7

# Space the host repeaters evenly after placement
# Along a chain of buffers the wire length is the same wherever a repeater stands between its
# neighbours, so the placer left them at the ends of their regions. Each chain's repeaters go to
# even steps between its hub buffer and its port, and legalization then moves them the least.
proc space_host_repeaters {} {
  set block [ord::get_db_block]
  set moved 0
  foreach port [$block getBTerms] {
    if {![string match host_* [$port getName]]} continue

    # Walk from the port through the repeaters to the hub buffer
    set chain {}
    set net [$port getNet]
    while {1} {
      set next ""
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {$inst in $chain} continue
        if {[regexp {^host_(hub|repeater)_} [$inst getName]]} { set next $inst }
      }
      if {$next eq ""} { error "fdb_top: the host chain of [$port getName] ends before its hub buffer" }
      lappend chain $next
      if {[string match host_hub_* [$next getName]]} break
      set other ""
      foreach pin [$next getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net ne "NULL" && $pin_net ne $net && [$pin_net getSigType] eq "SIGNAL"} { set other $pin_net }
      }
      set net $other
    }

    # Move the hub over its home pin
    # The placer drew the hubs toward the west end of their region, up to 54 um from their pins,
    # and rev B's chains, which run east, then doubled back over that distance.
    set hub [lindex $chain end]
    set hub_x ""
    foreach pin [$hub getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} continue
      foreach other [$pin_net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
          set box [$other getBBox]
          set hub_x [expr {([$box xMin] + [$box xMax] - [[$hub getMaster] getWidth]) / 2}]
        }
      }
    }
    if {$hub_x eq ""} { error "fdb_top: the hub buffer [$hub getName] does not reach home" }
    $hub setLocation $hub_x [lindex [$hub getLocation] 1]

    # Move each repeater to its even step, counted from the hub, the last to the port's own x
    # and y, where legalization puts it on the nearest free sites
    set port_box [$port getBBox]
    set port_x [$port_box xMin]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set count [expr {[llength $chain] - 1}]
    for {set stage 1} {$stage <= $count} {incr stage} {
      set repeater [lindex $chain end-$stage]
      set x [expr {round($hub_x - $stage * ($hub_x - $port_x) / double($count))}]
      set y [expr {$stage == $count ? $port_y : [lindex [$repeater getLocation] 1]}]
      $repeater setLocation $x $y
      incr moved
    }
  }
  puts "flow: $moved host repeaters spaced evenly, each hub over its home pin"
}

# Route the late host chains again off M2 and M4
# Global routing gives M4, at 1.7 times the resistance of M6, up to two thirds of some 80 um chain
# stages, and two notification chains came out 2.1 and 0.3 ps short (fdb_top-r28). The finishing
# stage routes each chain of a late path again with M2 and M4 nearly closed to it, and keeps the
# new wires only where the chain's end gained, since some chains found no room on M6 near their
# repeaters and came out up to 16 ps worse. Each try is a trial of the layout tool, which takes the
# wires back. Flat timing read a notification chain 10.7 ps below the flow (fdb_top-r35), so the
# chains of every path under 12 ps are tried, at most 16 of them.
set chain_margin 12
# Route some nets again in a trial, off M2 and M4, and give the slack at an end after it
proc try_chain_route {names end} {
  global build signal_layers
  set block [ord::get_db_block]
  lassign [split $signal_layers -] bottom top
  open_trial
  global_route -start_incremental
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set_global_routing_layer_adjustment M2 0.99
  set_global_routing_layer_adjustment M4 0.99
  global_route -end_incremental
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M4 0.15
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build/finish.drc.rpt \
    -droute_end_iter 64 -verbose 0
  extract_wires finish
  read_constraints
  return [get_property [lindex [find_timing_paths -path_delay max -to $end -corner slow] 0] slack]
}

proc finish_repair {} {
  global build signal_layers chain_margin
  if {[file exists tools/hooks/fdb_top.tcl]} { source tools/hooks/fdb_top.tcl }
  if {![llength [info procs open_trial]]} {
    puts "flow: no trials in this layout tool, so the late chains keep their routes"
    return
  }
  set block [ord::get_db_block]
  lassign [split $signal_layers -] bottom top
  set tried {}
  set trials 0
  while {[llength $tried] < 16} {
    # Take the worst late path through a chain not yet tried
    set chain {}
    foreach path [find_timing_paths -path_delay max -slack_max $chain_margin -group_path_count 100 \
                    -endpoint_path_count 1 -sort_by_slack -corner slow] {
      set end [get_property $path endpoint]
      if {[get_full_name $end] in $tried} continue
      set nets {}
      foreach point [get_property $path points] {
        foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
          if {[string match host_stage_* [get_full_name $net]]} { lappend nets [get_full_name $net] }
        }
      }
      if {[llength $nets]} {
        set chain [list $end [get_property $path slack] [lsort -unique $nets]]
        break
      }
    }
    if {![llength $chain]} break
    lassign $chain end before names
    lappend tried [get_full_name $end]
    set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]

    # Route the whole chain again in a trial, and then its stages one at a time where that lost
    set groups [list $names]
    foreach name $names { lappend groups [list $name] }
    foreach group $groups {
      if {[llength $group] == 1 && [lindex $groups 0] eq "done"} break
      incr trials
      set after [try_chain_route $group $end]
      set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set gained [expr {$after > $before && $worst >= min($before, $worst_before)}]
      if {$gained} { keep_trial } else { undo_trial }
      puts [format "flow: %s to %s: %.1f ps, %.1f ps routed again, worst %.1f ps, %s" \
        [expr {[llength $group] > 1 ? "chain" : "stage [lindex $group 0]"}] [get_full_name $end] $before $after $worst \
        [expr {$gained ? "kept" : "taken back"}]]
      if {$gained} {
        set before $after
        set worst_before $worst
        if {[llength $group] > 1} { lset groups 0 done }
      }
      if {$trials >= 24} break
    }
    if {$trials >= 24} break
  }
}
