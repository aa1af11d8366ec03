# Detailed route stage

source flow/lib/common.tcl
read_db $build/groute.odb
set ::clock_tree_built 1
read_constraints
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom top

# Route again the signal nets around the markers that the router leaves
# An incremental route of the cache left one short in a crowded spot, and routing its two nets
# again met the same knot. Routing every signal net of the cells within 3 um of it closed it.
proc route_around_markers {} {
  global build bottom top
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {3 * $dbu}]
  for {set round 0} {$round < 2} {incr round} {
    set in [open $build/route.drc.rpt]
    set text [read $in]
    close $in
    set boxes {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    }
    if {[llength $boxes] == 0} return
    if {[llength $boxes] > 100} {
      puts "flow: [llength $boxes] markers left, too many to route around"
      return
    }

    # Collect the signal nets of the cells near each marker
    set names {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach marker $boxes {
        lassign $marker x0 y0 x1 y1
        if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach ||
            [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} continue
        foreach pin [$inst getITerms] {
          set net [$pin getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set names [$net getName] 1 }
        }
        break
      }
    }
    puts "flow: routing [dict size $names] nets again around [llength $boxes] markers"
    global_route -start_incremental
    foreach name [dict keys $names] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
      -output_drc $build/route.drc.rpt -droute_end_iter 64 -verbose 1
  }
}

detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $build/route.drc.rpt -droute_end_iter 64 -verbose 1
route_around_markers

# Note each net's pins and their places, to find the nets that a repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entry {}
    foreach pin [$net getITerms] { lappend entry "[[$pin getInst] getName]/[[$pin getMTerm] getName]@[[$pin getInst] getLocation]" }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

# Route again the nets whose pins a repair changed or moved
proc reroute_touched {before what} {
  global build bottom top
  detailed_placement
  set touched 0
  dict for {name entry} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      incr touched
    }
  }
  puts "flow: $what touched $touched nets"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/route.drc.rpt -droute_end_iter 64 -verbose 1
  route_around_markers
}

# Repair hold on extracted wires, where the global routes had hidden it
if {![catch {extract_wires route}]} {
  read_constraints
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "flow: hold on extracted wires [format %.1f $hold] ps"
  if {$hold < 0} {
    set before [net_pins]
    global_route -start_incremental
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
    reroute_touched $before "hold repair"
  }
}

# Take back hold buffers that cost setup, and repair setup on extracted wires
# Hold repair ahead of routing works on estimated wires. At ports whose registers sit early in the
# tree at the slow corner and late at the fast one, it stacked two to four buffers where the
# extracted wires need one, and those paths then missed setup by up to 43 ps. The hold buffers on
# setup paths under a level's rework slack (0 ps unless its clock script sets one) go, and hold is
# repaired again on extracted wires, which leaves setup alone.
# Later rounds run only while setup stays under the rework slack: in the cache, the first round
# aimed at 5 ps and its reroute left -3.2 ps, and in home the second left -1.0 ps at shard 3's
# request inputs.
if {![info exists hold_rework_slack]} { set hold_rework_slack 0 }
for {set round 0} {$round < 3 && ![catch {extract_wires route}]} {incr round} {
  read_constraints
  set names {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20000 \
                  -endpoint_path_count 1 -slack_max $hold_rework_slack -corner slow] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[string match hold* $name]} { lappend names $name }
    }
  }
  set names [lsort -unique $names]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts "flow: [llength $names] hold buffers on setup paths under $hold_rework_slack ps, setup [format %.1f $setup] ps"
  # Aim 5 ps over zero, since sign-off read the routed cache's setup 2 ps below the flow
  set setup_margin 5
  if {$round > 0 && $setup >= $hold_rework_slack} break
  if {[llength $names] || $setup < $setup_margin} {
    set before [net_pins]
    global_route -start_incremental
    if {[llength $names]} {
      remove_buffers {*}$names
      unset_dont_use $hold_cells
      repair_timing -hold -hold_margin $hold_margin
      set_dont_use $hold_cells
    }
    repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

    # Swap the scan flops that start failing paths to SLVT
    # Scan flops are kept from repair, and a late port flop was still 0.4 ps short. The SLVT
    # twin has the same footprint and pins, so the wires stay.
    set swapped 0
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $setup_margin -corner slow] {
      set start [get_property [get_property $path startpoint] full_name]
      if {![regexp {^(.*)/[A-Z]+$} $start -> name]} continue
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
        incr swapped
      }
    }
    puts "flow: $swapped scan flops swapped to SLVT"
    reroute_touched $before "hold buffer rework and setup repair"
  } else {
    break
  }
}

# Repair slew and capacitance on extracted wires
# Hold repair left a delay cell driving two SRAM pins 54 um apart at a 514 ps slew in the cache,
# which sign-off's electrical check failed (limit 320 ps). A partition's output ports get the
# slew limit that its setup names, since the cells' own limits leave a port's slew unchecked:
# home's scan_out[25] reached the top's port buffer at 389 ps after 396 um of wire from a BUFx5.
if {![catch {extract_wires route}]} {
  read_constraints
  if {[info exists output_port_slew]} { set_max_transition $output_port_slew [all_outputs] }
  set slew_violations [sta::max_slew_violation_count]
  set cap_violations [sta::max_capacitance_violation_count]
  puts "flow: $slew_violations slew and $cap_violations capacitance violations on extracted wires"
  if {$slew_violations + $cap_violations > 0} {
    set before [net_pins]
    global_route -start_incremental
    repair_design
    reroute_touched $before "slew repair"
  }
}

# Repair hold again where setup or slew repair took it under the margin
# Slew repair resized a driver on the cache's install data paths after hold repair, and one SRAM
# write data input kept 0.4 ps in the flow and missed by 3.8 ps in sign-off (fdb_cache-r27).
if {![catch {extract_wires route}]} {
  read_constraints
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "flow: hold after setup and slew repair [format %.1f $hold] ps"
  if {$hold < $hold_margin} {
    set before [net_pins]
    global_route -start_incremental
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
    reroute_touched $before "hold repair after setup and slew repair"

    # Mend any slew that the new hold cells break
    if {![catch {extract_wires route}]} {
      read_constraints
      if {[info exists output_port_slew]} { set_max_transition $output_port_slew [all_outputs] }
      set slew_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
      puts "flow: $slew_violations slew and capacitance violations after hold repair"
      if {$slew_violations > 0} {
        set before [net_pins]
        global_route -start_incremental
        repair_design
        reroute_touched $before "slew repair after hold repair"
      }
    }
  }
}

# Save before extraction, which drops the router's patches, then time on extracted wires
# Extraction refuses a layout with shorts, so the report then falls back on the global routes.
save_stage route
if {[catch {extract_wires route} message]} {
  puts "flow: warning: no extraction ($message), timing on global routes"
  estimate_parasitics -global_routing
}
read_constraints
report_stage route
