# Stage set-up

set level $::env(LEVEL)
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)
source flow/lib/kit.tcl
source flow/$level/setup.tcl

# Read both corners, macros' typical views in each
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
foreach macro $macros {
  read_liberty -corner slow [macro_liberty $macro slow]
  read_liberty -corner fast [macro_liberty $macro fast]
}
set_dont_use $dont_use

# Read the level's constraints, with the test pins left free, and the wire values
# Behind the tree, read them again whenever the wires change, since the port budgets count
# from the register nearest the mean clock arrival, which the SDC finds as it is read.
# The platform's clock wire estimate is 51 ohm/um, where M5 has 19, so clock nets are taken on M5.
proc read_constraints {} {
  global level platform_dir
  set ::flow_sdc 1
  read_sdc constraints/$level.func.sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Find the clock port that drives a clock pin, through gates and buffers
proc clock_source {net} {
  while {1} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach name {CLK A} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set input $pin; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
}

# Find the net ahead of a chain of buffers and inverters
proc buffered_root {net} {
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Extract the routed wires and time on them
# Extraction alone leaves the timer on its estimates, so the wires go through a SPEF file.
proc extract_wires {stage} {
  global build platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/$stage.spef
  read_spef $build/$stage.spef
}

# Write a stage's database and DEF
# A soft blockage with a density limit has no form in DEF that OpenROAD reads back (DEFPARS-6543:
# SOFT and PARTIAL together), so the DEF goes without the blockages that thin the cells, which only
# guide global placement; the database keeps them, and they are put back for the rest of the stage.
proc save_stage {stage} {
  global build
  write_db $build/$stage.odb.new
  set block [ord::get_db_block]
  set thinning {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      set box [$blockage getBBox]
      lappend thinning [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$blockage isSoft] [$blockage getMaxDensity]]
      odb::dbBlockage_destroy $blockage
    }
  }
  write_def $build/$stage.def
  foreach entry $thinning {
    lassign $entry x0 y0 x1 y1 soft density
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$soft} { $blockage setSoft }
    if {$density > 0} { $blockage setMaxDensity $density }
  }
  file rename -force $build/$stage.odb.new $build/$stage.odb
  puts "flow: wrote $build/$stage.odb"
}

# Report size and timing after a stage
proc report_stage {stage} {
  global build
  set block [ord::get_db_block]
  foreach kind {cells flops scan_flops delay_cells slvt_cells} { set count($kind) 0 }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr count(cells)
    if {[string match *_SL $name]} { incr count(slvt_cells) }
    if {[regexp {^(DFF|SDF)} $name]} { incr count(flops) }
    if {[string match SDF* $name]} { incr count(scan_flops) }
    if {[string match HB* $name]} { incr count(delay_cells) }
  }
  set summary {}
  foreach kind {cells flops scan_flops delay_cells slvt_cells} { lappend summary "$kind $count($kind)" }
  lappend summary "slvt_share [format %.1f%% [expr {100.0 * $count(slvt_cells) / max($count(cells), 1)}]]"
  lappend summary "setup_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  lappend summary "setup_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  lappend summary "hold_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

  # Count and name unconstrained endpoints
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set unconstrained 0
  set unconstrained_names {}
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.\n((?:  \S+\n?)*)} $text -> unconstrained names]} {
    set unconstrained_names [regexp -all -inline {\S+} $names]
  }
  lappend summary "unconstrained_endpoints $unconstrained"

  # Count macros that are unplaced, outside the core or over another macro
  set core [$block getCoreArea]
  set placed {}
  set illegal 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || !$inside} { incr illegal; continue }
    foreach other $placed {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
          [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} { incr illegal; break }
    }
    lappend placed $box
  }
  lappend summary "illegal_macros $illegal"

  # Count supply pins without a net and signal nets without wires
  set open_supply 0
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL" && [[$pin getMTerm] getSigType] in {POWER GROUND}} { incr open_supply }
    }
  }
  lappend summary "open_supply_pins $open_supply"
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  lappend summary "nets_without_wires $unrouted"
  puts "flow: $stage: [join $summary {, }]"

  set report $build/$stage.rpt
  set out [open $report w]
  puts $out [join $summary "\n"]
  close $out
  sta::redirect_file_append_begin $report
  report_design_area
  report_checks -path_delay max -group_path_count 10 -format end
  report_clock_skew
  sta::redirect_file_end
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/$stage.paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $build/$stage.paths.rpt
  write_ends $stage $unconstrained $unconstrained_names
}

# List the failing and unconstrained ends after the report, which the flow-results gate holds to
# the ends that the pending list names
# The failing ends of a side are listed up to 1000, with the worst slack of each. Past that the
# count reads "over 1000", since a pending row cannot name so many ends.
proc write_ends {stage unconstrained names} {
  global build
  set limit 1000
  set out [open $build/$stage.ends.rpt w]
  foreach {side name} {max setup min hold} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count [expr {$limit + 1}] \
                    -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$slack >= 0} continue
      set end [get_full_name [get_property $path endpoint]]
      if {![dict exists $worst $end] || $slack < [dict get $worst $end]} { dict set worst $end $slack }
    }
    set ends [lsort -real -stride 2 -index 1 $worst]
    set count [expr {[dict size $worst] > $limit ? "over $limit" : [dict size $worst]}]
    puts $out "${name}_failing_ends $count"
    foreach {end slack} [lrange $ends 0 [expr {2 * $limit - 1}]] {
      puts $out "$name $end [format %.1f $slack]"
    }
  }
  puts $out "unconstrained_endpoints $unconstrained"
  foreach end $names { puts $out "unconstrained $end" }
  close $out
}
