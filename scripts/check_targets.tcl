# Outline, utilization, channel, SLVT and pin-side targets of the finished levels

set levels {fdb_cache fdb_home fdb_top}

source [file join [file dirname [info script]] layout_rules.tcl]

# The specification's SLVT limit, in percent of cells
set slvt_limit 25.0
if {[info exists ::env(CHECK_SLVT_PCT)]} { set slvt_limit $::env(CHECK_SLVT_PCT) }

# Run every level, then add up the whole block's SLVT share
if {[info commands read_db] eq ""} {
  if {[info exists ::env(CHECK_SLVT_PCT)]} { puts "note: SLVT limit taken as $slvt_limit% from CHECK_SLVT_PCT" }
  run_levels [info script] $levels

  # Count each partition once per placed instance
  puts "check: whole block"
  set names {fdb_top,cells fdb_top,slvt fdb_top,fdb_cache fdb_top,fdb_home fdb_cache,cells fdb_cache,slvt fdb_home,cells fdb_home,slvt}
  set missing {}
  foreach name $names { if {![info exists counts($name)]} { lappend missing $name } }
  if {[llength $missing]} {
    puts "  FAIL: whole block's SLVT share not counted, no figure for [join $missing {, }]"
    incr failed
  } else {
    set cells $counts(fdb_top,cells)
    set slvt $counts(fdb_top,slvt)
    foreach partition {fdb_cache fdb_home} {
      incr cells [expr {$counts(fdb_top,$partition) * $counts($partition,cells)}]
      incr slvt [expr {$counts(fdb_top,$partition) * $counts($partition,slvt)}]
    }
    set share [expr {100.0 * $slvt / $cells}]
    set text [format "whole block SLVT %.1f%% (%d of %d cells, %d caches and %d home), at most %g%%" \
      $share $slvt $cells $counts(fdb_top,fdb_cache) $counts(fdb_top,fdb_home) $slvt_limit]
    if {$share <= $slvt_limit} {
      puts "  pass: $text"
      incr passed
    } else {
      puts "  FAIL: $text"
      incr failed
    }
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

set level $::env(CHECK_LEVEL)
set root [file join [file dirname [file normalize [info script]]] .. build]
if {[info exists ::env(CHECK_BUILD)]} {
  set root $::env(CHECK_BUILD)
  puts "note: databases taken from $root (CHECK_BUILD)"
}
set build [file join $root $level]

# Read the finished database, or the routed one where finishing has not run since routing
set finished $build/finish.odb
set routed $build/route.odb
if {[file exists $finished] && (![file exists $routed] || [file mtime $finished] >= [file mtime $routed])} {
  set database $finished
} elseif {[file exists $routed]} {
  set database $routed
} else {
  fail "$level has neither finish.odb nor route.odb in $build"
  exit 1
}
set written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M UTC} -gmt 1]
if {$database eq $finished} {
  puts "note: read finish.odb of $written"
} else {
  puts "note: read route.odb of $written, since no finish.odb is as new"
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
sort_instances $block

# Utilization of a partition against the specification's 62%
if {$level ne "fdb_top"} {
  set bounds {56 68}
  if {[info exists ::env(CHECK_UTILIZATION_BOUNDS)]} {
    set bounds $::env(CHECK_UTILIZATION_BOUNDS)
    puts "note: utilization bounds taken as $bounds from CHECK_UTILIZATION_BOUNDS"
  }
  check_utilization $block $cells $macros 0.62 $bounds
}

# SLVT share of the level's own cells
# Fill, decap and tap cells have no function and are left out, as are the partitions at the top.
set counted 0
set slvt 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} continue
  incr counted
  if {[string match *_SL $name]} { incr slvt }
}
set share [expr {100.0 * $slvt / max($counted, 1)}]
result [expr {$counted > 0 && $share <= $slvt_limit}] \
  [format "SLVT %.1f%% (%d of %d cells), at most %g%%" $share $slvt $counted $slvt_limit]
puts "count: cells $counted"
puts "count: slvt $slvt"

# Pin sides
check_pin_sides $level

if {$level ne "fdb_top"} { exit 0 }

# Die aspect
# The plan's die of 1,050 x 345.4 um (3.04 to 1) stacks 66 um of margins and strip on two
# partition rows of 279.4 um. Within the utilization bounds of 56% to 68% those rows can grow by
# 62/56 or shrink by 62/68 at the plan's widths, to a die of 1,050 x 375.3 or 1,050 x 320.7 um.
# A ratio from 2.80 to 3.27 is therefore taken as near 3:1.
set width [um [$die dx]]
set height [um [$die dy]]
if {[info exists ::env(CHECK_DIE_UM)]} {
  lassign $::env(CHECK_DIE_UM) width height
  puts "note: die taken as $width x $height um from CHECK_DIE_UM"
}
set ratio [expr {double($width) / $height}]
result [expr {$ratio >= 2.80 && $ratio <= 3.27}] \
  [format "die %.2f x %.2f um, ratio %.2f to 1, 2.80 to 3.27 allowed" $width $height $ratio]

# Find the partitions by their masters
set partitions {}
set placed {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master in {fdb_cache fdb_home}} {
    lappend partitions $inst
    dict incr placed $master
  }
}
foreach master {fdb_cache fdb_home} {
  puts "count: $master [expr {[dict exists $placed $master] ? [dict get $placed $master] : 0}]"
}
result [expr {[dict exists $placed fdb_cache] && [dict get $placed fdb_cache] == 4 && [dict exists $placed fdb_home] && [dict get $placed fdb_home] == 1}] \
  "[llength $partitions] partitions placed ($placed), four caches and one home planned"

# Gap from a partition's side to the nearest partition facing it, or to the die edge
proc facing {inst side} {
  global partitions die
  set box [$inst getBBox]
  set vertical [expr {$side in {west east}}]
  switch $side {
    west { set gap [expr {[$box xMin] - [$die xMin]}] }
    east { set gap [expr {[$die xMax] - [$box xMax]}] }
    south { set gap [expr {[$box yMin] - [$die yMin]}] }
    north { set gap [expr {[$die yMax] - [$box yMax]}] }
  }
  set neighbour "$side edge"
  foreach other $partitions {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {$vertical} {
      if {[$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin]} continue
    } else {
      if {[$obox xMin] >= [$box xMax] || [$obox xMax] <= [$box xMin]} continue
    }
    switch $side {
      west { set distance [expr {[$box xMin] - [$obox xMax]}] }
      east { set distance [expr {[$obox xMin] - [$box xMax]}] }
      south { set distance [expr {[$box yMin] - [$obox yMax]}] }
      north { set distance [expr {[$obox yMin] - [$box yMax]}] }
    }
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set neighbour [$other getName]
    }
  }
  return [list $gap $neighbour]
}

# Channels and margins
# A gap between partitions side by side, or between a partition and the die edge, is a plain
# channel. The gap between the cache row and home is the network strip, which holds the top's
# own cells and buses and is sized for its wires, so it is only reported.
set channel_limit 12.0
if {[info exists ::env(CHECK_CHANNEL_UM)]} {
  set channel_limit $::env(CHECK_CHANNEL_UM)
  puts "note: channel limit taken as $channel_limit um from CHECK_CHANNEL_UM"
}
set between {}
set margins {}
set strip {}
foreach inst $partitions {
  foreach side {west east south north} {
    lassign [facing $inst $side] gap neighbour
    set span [format %.3f [um $gap]]
    if {[string match "* edge" $neighbour]} {
      dict set margins "[$inst getName] $side" $span
    } elseif {$side in {west east}} {
      dict set between [join [lsort [list [$inst getName] $neighbour]] " to "] $span
    } else {
      dict set strip [join [lsort [list [$inst getName] $neighbour]] " to "] $span
    }
  }
}
foreach {kind gaps} [list "channels between partitions" $between "margins to the die edge" $margins] {
  set widest ""
  set over 0
  dict for {name span} $gaps {
    if {$widest eq "" || $span > [dict get $gaps $widest]} { set widest $name }
    if {$span > $channel_limit} {
      incr over
      puts "note: $name $span um"
    }
  }
  if {$widest eq ""} {
    fail "no $kind found"
    continue
  }
  result [expr {$over == 0}] [format "%d %s, widest %s um (%s), %d over %g um" \
    [dict size $gaps] $kind [dict get $gaps $widest] $widest $over $channel_limit]
}
set strip_widths [lsort -unique -real [dict values $strip]]
puts "note: network strip [join $strip_widths { to }] um between [dict size $strip] cache and home pairs, not a plain channel"
