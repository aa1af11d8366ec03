# fdb_top clock tree

set sram_clock_pin clk

# Tree of the top's own registers in the band
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_cluster_size 40
set clock_cluster_diameter 60
set clock_max_skew 40

# Target latency
# The specification's 640 ps from the block pin to any register, partitions' trees included
set clock_target_latency 640

# Hold margin against the 4 to 6 ps that hold loses in flat timing
set hold_margin 6

# Balance of the branches
# Every branch is delayed until its registers' mean arrival, the partition's own tree from its
# view included, lies within this much of the latest branch.
set balance_tolerance 20
set delay_buffer BUFx4_ASAP7_75t_SL
set own_extra_delays 1

# Clock tree path of a partition from its slow view, the mean of the earliest and latest
proc partition_tree {macro} {
  set in [open [macro_liberty $macro slow]]
  set text [read $in]
  close $in
  set start [string first {pin("clk")} $text]
  if {$start < 0} { error "fdb_top clock: no clk pin in the view of $macro" }
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    regexp -start $at {values\("([^"]+)"\)} $text -> values
    lappend paths [lindex [split $values ,] 3]
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

# Place a trunk buffer on the nearest free sites of a row, and fix it
proc place_trunk_buffer {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$best eq "" || abs([$box yMin] - $y * $dbu) < abs([[$best getBBox] yMin] - $y * $dbu)} { set best $row }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set row_y [$box yMin]
  set start [expr {[$box xMin] + round(($x * $dbu - [$box xMin]) / $site) * $site}]
  for {set step 0} {$step < 400} {incr step} {
    set left [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
    set free 1
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isPlaced]} continue
      set obox [$other getBBox]
      if {[$obox yMin] < $row_y + [$box dy] && [$obox yMax] > $row_y
          && [$obox xMin] < $left + $width && [$obox xMax] > $left} { set free 0; break }
    }
    if {$free} break
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
}

# Location of a pin in um
proc pin_x {pin} {
  lassign [$pin getAvgXY] found x y
  return [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Add a buffer that drives a new net from a given net
proc trunk_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  place_trunk_buffer $inst $x $y
  return $net
}

# Put a chain of delay buffers ahead of a trunk buffer or partition pin
proc delay_branch {pin count tag} {
  global delay_buffer
  set block [ord::get_db_block]
  lassign [$pin getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    set feed [$pin getNet]
    set name "clock_delay_${tag}_[llength [$block getInsts]]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    $pin disconnect
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $pin connect $net
    place_trunk_buffer $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    set pin [$inst findITerm A]
  }
}

# Registers below a clock gate, through the buffers of its own tree
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
          lappend found [get_pins [get_name [sta::find_instance [$inst getName]]]/CLK]
        } elseif {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Move late clock gates up the tree
# The tree builder balances each clock gate as a leaf, so the registers behind a gate arrive
# after the others by the gate and its own small tree, up to 140 ps. Each gate whose registers
# are late is taken from a net of the ungated tree that leads them by about that much, near
# the gate, so its registers meet the median of the top's registers.
proc retap_clock_gates {} {
  global balance_tolerance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals [lsort -real [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" \
    [all_registers -clock clk -edge_triggered]] -filter "name == CLK"] { get_property $pin arrival_max_rise }]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

  # Taps: outputs of the ungated clk tree's buffers
  set taps {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_.*_clk$} [$inst getName]] || [string match *ring_clk [$inst getName]]} continue
    set pin [get_pins [$inst getName]/Y]
    lassign [$inst getLocation] x y
    lappend taps [list [$inst findITerm Y] [get_property $pin arrival_max_rise] $x $y]
  }

  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set registers [gated_registers $gate]
    if {[llength $registers] == 0} continue
    set late 0.0
    foreach pin $registers { set late [expr {$late + [get_property $pin arrival_max_rise]}] }
    set late [expr {$late / [llength $registers]}]
    if {$late - $median <= $balance_tolerance} continue
    set input [get_property [get_pins [get_name [sta::find_instance [$gate getName]]]/CLK] arrival_max_rise]
    set wanted [expr {$input - ($late - $median)}]
    lassign [$gate getLocation] gx gy
    set best ""
    set best_cost 1e30
    foreach tap $taps {
      lassign $tap pin arrival x y
      set distance [expr {(abs($x - $gx) + abs($y - $gy)) / double($dbu)}]
      # Count 0.3 ps a micron for the wire that the new tap adds
      set cost [expr {abs($arrival + 0.3 * $distance - $wanted)}]
      if {$cost < $best_cost} { set best $pin; set best_cost $cost }
    }
    if {$best eq ""} continue
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [$best getNet]
    incr moved
  }
  puts [format "flow: %d clock gates moved up the tree, median register arrival %.0f ps" $moved $median]
}

# Build the trunk to the partitions and balance it against the top's own tree
# The trunk runs from the clk pin along the north margin. Past a root buffer at the pin, a
# repeater halfway out feeds one buffer above the channel between caches 0 and 1, which clocks
# both over equal wires, and likewise for caches 2 and 3. A second driver at the pin takes the
# branch down the channel between caches 1 and 2 to a buffer at its foot, which clocks home
# and the root of the top's own tree. Home's tree is the longest, so its branch skips the root.
proc hang_sram_clocks {held} {
  global band_y0 band_y1 trunk_y0 die_height core_margin balance_tolerance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm clk] getNet]
  set margin_y [expr {($trunk_y0 + $die_height - $core_margin) / 2}]

  # Partition clock pins by name
  foreach {pin root} $held {
    set pins([[$pin getInst] getName]) $pin
    if {$root ne $port_net} { error "fdb_top clock: [[$pin getInst] getName]/clk was not on the clk pin's net" }
  }

  # Even out the top's own tree first
  retap_clock_gates

  # Root buffer at the pin
  set middle [expr {[[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin] / double($dbu)}]
  set own_root ""
  foreach pin [$port_net getITerms] { set own_root $pin }
  if {$own_root eq ""} { error "fdb_top clock: no tree of the top's own registers on the clk pin" }
  set root [trunk_buffer clock_trunk_root BUFx24_ASAP7_75t_SL $port_net $middle $margin_y]

  # Cache branches, each end buffer between two caches' clock pins
  foreach side {west east} pair {{0 1} {2 3}} {
    lassign $pair first second
    set x [expr {([pin_x $pins(u_cache$first)] + [pin_x $pins(u_cache$second)]) / 2}]
    set half [trunk_buffer clock_trunk_${side}_half BUFx24_ASAP7_75t_SL $root [expr {($x + $middle) / 2}] $margin_y]
    set net [trunk_buffer clock_trunk_$side BUFx24_ASAP7_75t_SL $half $x $margin_y]
    $pins(u_cache$first) connect $net
    $pins(u_cache$second) connect $net
  }

  # Home and the top's own tree from the foot of the channel
  set down [trunk_buffer clock_trunk_down BUFx24_ASAP7_75t_SL $port_net $middle $margin_y]
  set foot [trunk_buffer clock_trunk_foot BUFx24_ASAP7_75t_SL $down $middle [expr {$band_y1 - 0.5}]]
  $pins(u_home) connect $foot
  $own_root disconnect
  $own_root connect $foot
  puts "flow: trunk built, the top's own tree hangs from [[$own_root getInst] getName]"

  # Time the trunk and delay the early branches on globally routed wires
  # Estimated on M5, as in the rest of the flow, the trunk's long wires read 50 ps slower than
  # after global routing, while the short wires of the top's own tree read the same, so the
  # branches are balanced on a global route of the whole design, redone for each round's edits.
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-M6 0.15
  global_route
  set tree(cache) [partition_tree fdb_cache]
  set tree(home) [partition_tree fdb_home]
  puts [format "flow: partition trees from their views: cache %.1f ps, home %.1f ps" $tree(cache) $tree(home)]
  set own_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" [all_registers -clock clk -edge_triggered]] -filter "name == CLK"]
  for {set round 0} {$round < 6} {incr round} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    foreach name {u_cache0 u_cache1 u_cache2 u_cache3 u_home} {
      set kind [expr {$name eq "u_home" ? "home" : "cache"}]
      set arrival($name) [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $tree($kind)}]
    }
    set sum 0.0
    set latest 0.0
    foreach pin $own_pins {
      set value [get_property $pin arrival_max_rise]
      set sum [expr {$sum + $value}]
      set latest [expr {max($latest, $value)}]
    }
    set arrival(own) [expr {$sum / [llength $own_pins]}]
    set target [tcl::mathfunc::max {*}[lmap name [array names arrival] { set arrival($name) }]]
    puts [format "flow: round %d: caches %.0f %.0f %.0f %.0f, home %.0f, own registers %.0f (latest %.0f), in ps" $round \
      $arrival(u_cache0) $arrival(u_cache1) $arrival(u_cache2) $arrival(u_cache3) $arrival(u_home) $arrival(own) $latest]
    set added 0
    global_route -start_incremental
    foreach name [array names arrival] {
      set short [expr {$target - $arrival($name)}]
      if {$short <= $balance_tolerance} continue
      set count [expr {max(1, round($short / 30.0))}]
      switch $name {
        own { set pin $own_root }
        default { set pin $pins($name) }
      }
      delay_branch $pin $count [string map {u_ {}} $name]
      incr added $count
    }
    global_route -end_incremental
    if {$added == 0} break
  }

  # Delay the top's own registers once more
  # The global-route estimate reads the top's own tree later than extraction does, by about
  # 80 ps more than it reads the trunk to the caches (fdb_top-r24), so the balanced own registers
  # came 35 to 80 ps before the caches' registers in flat timing and set the block's skew at
  # 122.9 ps, against 120 ps (signoff-r11). One more delay buffer takes them about 23 ps later.
  # Every path that they launch or capture kept at least 80.5 ps of setup in that flat timing,
  # and hold repair follows in this stage.
  global own_extra_delays
  global_route -start_incremental
  delay_branch $own_root $own_extra_delays own
  global_route -end_incremental
  puts "flow: $own_extra_delays more delay buffers ahead of the top's own tree"
  return {}
}

# Pipe inputs: SLVT port buffers and no delay cells
# Each cache takes its pipe inputs changing up to 20 ps (30 ps at the fast corner) before its
# registers' mean clock at its pins, so a pipe input needs no delay cell at the top. The tree
# stage's repair, on wires estimated from placement and with the budgets' reference register
# taken for both corners at once, saw misses of up to 0.6 ps there and put delay cells on 313
# pipe port nets (fdb_top-r17). On extracted wires the pipe inputs without one kept 50 ps of hold
# at the fast corner, and each cell cost up to 37 ps of setup, which rev B's 55% does not leave:
# it leaves the top 3% of the period (28.6 ps) from the pipe pin to the cache's pin, where the
# RVT port buffer alone took 48 to 57 ps (run revb-r2). So the port nets are held from repair
# like the nets behind their buffers, the buffers take the SLVT cell of the same size, and hold
# at these inputs is judged on extracted wires by sign-off.
proc keep_pipe_inputs {} {
  set block [ord::get_db_block]
  set slvt [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  set nets 0
  set swapped 0
  foreach port [$block getBTerms] {
    if {![string match pipe* [$port getName]] || [$port getIoType] ne "INPUT"} continue
    set net [$port getNet]
    $net setDoNotTouch 1
    incr nets
    foreach pin [$net getITerms] {
      set buffer [$pin getInst]
      if {[[$buffer getMaster] getName] eq "BUFx4_ASAP7_75t_R"} {
        $buffer setDoNotTouch 0
        $buffer swapMaster $slvt
        $buffer setDoNotTouch 1
        incr swapped
      }
    }
  }
  puts "flow: $nets pipe input port nets held from repair, $swapped port buffers made SLVT"
}
if {[ord::get_db_block] ne "NULL"} { keep_pipe_inputs }
