# Floorplan and scan targets of the placed levels
#
# Run by make check-floorplan. Under tclsh it runs itself in the router once per level, with
# the router's command line in ROUTER, and adds up the results; in the router it checks the
# level named by CHECK_LEVEL. CHECK_SIGNAL_LAYERS_<level> replaces a level's signal_layers
# setting, to see the check fail on a wrong one.

set levels {fdb_cache fdb_home fdb_top}

# Run every level and add up
if {[info commands read_db] eq ""} {
  set passed 0
  set failed 0
  foreach level $levels {
    puts "check: $level"
    set ::env(CHECK_LEVEL) $level
    set log [open "| $::env(ROUTER) [info script] 2>@1"]
    set result ""
    while {[gets $log line] >= 0} {
      if {[regexp {^(pass|FAIL|note): } $line -> result]} { puts "  $line" }
      if {$result eq "pass"} { incr passed }
      if {$result eq "FAIL"} { incr failed }
      set result ""
      if {[regexp {^Error} $line]} { puts "  FAIL: $line"; incr failed }
    }
    if {[catch {close $log} message]} {
      if {![string match *exited* $::errorCode] && ![string match CHILDSTATUS* $::errorCode]} {
        puts "  FAIL: $level check did not finish: $message"
        incr failed
      }
    }
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

set level $::env(CHECK_LEVEL)
set build [file join [file dirname [file normalize [info script]]] .. build $level]
proc pass {text} { puts "pass: $text" }
proc fail {text} { puts "FAIL: $text" }
proc result {ok text} { if {$ok} { pass $text } else { fail $text } }
proc um {value} { expr {$value / 1000.0} }

# Follow a flop's clock through buffers and clock gates to its port
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Read the level's settings apart from the design
set settings [interp create]
$settings eval [list set ::env(LEVEL_BUILD) $build]
$settings eval {source flow/lib/kit.tcl}
$settings eval [list source flow/$level/setup.tcl]
foreach name {signal_layers scan_chains sync_first_stage utilization} {
  set $name [$settings eval [list set $name]]
}
set first_chain [expr {[$settings eval {info exists scan_first_chain}] ? [$settings eval {set scan_first_chain}] : 0}]
if {[info exists ::env(CHECK_SIGNAL_LAYERS_$level)]} {
  set signal_layers $::env(CHECK_SIGNAL_LAYERS_$level)
  puts "note: signal_layers taken as $signal_layers from CHECK_SIGNAL_LAYERS_$level"
}

# Read the placed database
if {![file exists $build/place.odb]} {
  fail "$level has no placed database"
  exit 1
}
read_db $build/place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
  }
}

# Routing layers
# Partitions route on M1 to M6 and the top on M1 to M7, with supply pins on the top layer.
set planned_top [expr {$level eq "fdb_top" ? "M7" : "M6"}]
set top_layer [lindex [split $signal_layers -] end]
result [expr {$top_layer eq $planned_top}] "signal layers $signal_layers end on $top_layer, planned $planned_top"
set supply_layers {}
foreach net {VDD VSS} {
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$supply_layers eq [list $planned_top]}] "supply pins on $supply_layers, planned $planned_top"
set high {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[regexp {^M(\d)$} $layer -> number] && $number > [string index $planned_top 1]} { lappend high [$port getName] }
    }
  }
}
result [expr {[llength $high] == 0}] "[llength $high] signal or supply pins above $planned_top"

# Utilization of a partition, counting cells, taps and macros over the core
# The core is sized for 62% from the synthesized cells grown by a quarter. Above 68% a block of
# this kind no longer routed clean, and below 56% the outline is more than a tenth too large,
# so both bounds fail.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$level ne "fdb_top"} {
  set share [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  result [expr {$share >= 56.0 && $share <= 68.0}] \
    [format "utilization %.1f%% (target %.0f%%, 56%% to 68%%)" $share [expr {100 * $utilization}]]
} else {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  puts [format "note: the top's own cells fill %.1f%% of its band (%.0f of %.0f um2)" \
    [expr {100.0 * $cell_area / max($row_area, 1)}] $cell_area $row_area]
}

# Keep-outs around every macro
# No standard cell, tap or filler may stand within the plan's 2.16 um halo of a macro.
set halo 2160
set intruders 0
set columns {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend columns [list $inst [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst $cells {
  set box [$inst getBBox]
  foreach entry $columns {
    lassign $entry macro x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      if {$intruders <= 3} { puts "note: [$inst getName] stands in the halo of [$macro getName]" }
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells within the halo of [llength $macros] macros"

# Pin sides
proc edge_of {port} {
  global die
  set box [$port getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
proc check_side {pattern side} {
  global block
  set wrong {}
  set count 0
  foreach port [$block getBTerms] {
    if {![string match $pattern [$port getName]]} continue
    incr count
    if {[edge_of $port] ne $side} { lappend wrong [$port getName] }
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] "$count $pattern pins on the $side edge, [llength $wrong] elsewhere"
}
switch $level {
  fdb_cache {
    check_side pipe_* north
    foreach group {req_* fill_* inv_* ring_* scan_*} { check_side $group south }
  }
  fdb_home {
    foreach group {req_* fill_* inv_* host_*} { check_side $group north }
    foreach group {ring_* scan_*} { check_side $group south }
  }
  fdb_top {
    set host_side [expr {[info exists ::env(CHECK_HOST_EDGE)] ? $::env(CHECK_HOST_EDGE) : "west"}]
    check_side host_* $host_side
    foreach group {ring_* scan_* test_mode} { check_side $group south }
    foreach group {clk rst_n} { check_side $group north }
    # Each pipe's pins within the span of its own cache
    for {set pipe 0} {$pipe < 4} {incr pipe} {
      check_side pipe${pipe}_* north
      set cache [[$block findInst u_cache$pipe] getBBox]
      set outside 0
      foreach port [$block getBTerms] {
        if {![string match pipe${pipe}_* [$port getName]]} continue
        set box [$port getBBox]
        if {[$box xMin] < [$cache xMin] || [$box xMax] > [$cache xMax]} { incr outside }
      }
      result [expr {$outside == 0}] "$outside pipe$pipe pins outside the span of u_cache$pipe"
    }
  }
}

# Macro orientation
# SRAM pins lie on the west edge in R0 and on the east edge in MY. Each pin edge must face at
# least 14 um of channel, less one 0.054 um site because positions snap to the site grid, and
# home's banks must stand as mirrored pairs, bank 0 west in MY.
if {$level eq "fdb_top"} {
  set wrong {}
  foreach inst $macros { if {[$inst getOrient] ne "R0"} { lappend wrong [$inst getName] } }
  result [expr {[llength $macros] == 5 && [llength $wrong] == 0}] "[llength $macros] partitions placed, [llength $wrong] mirrored or turned"
  set west -1
  set wrong 0
  for {set pipe 0} {$pipe < 4} {incr pipe} {
    set x [[[$block findInst u_cache$pipe] getBBox] xMin]
    if {$x <= $west} { incr wrong }
    set west $x
  }
  result [expr {$wrong == 0}] "caches in pipe order from west to east"
  set channels {}
  for {set pipe 1} {$pipe < 4} {incr pipe} {
    lappend channels [format %.3f [um [expr {[[[$block findInst u_cache$pipe] getBBox] xMin] - [[[$block findInst u_cache[expr {$pipe - 1}]] getBBox] xMax]}]]]
  }
  result [expr {[tcl::mathfunc::max {*}$channels] <= 12.0 && [tcl::mathfunc::min {*}$channels] > 0}] "channels between caches $channels um, at most 12"
} else {
  set turned 0
  set narrow 0
  foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { incr turned; continue }
    set box [$inst getBBox]
    set face [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
    set room [expr {$orient eq "R0" ? $face - [$core xMin] : [$core xMax] - $face}]
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
      if {$orient eq "R0" && [$obox xMax] <= $face} { set room [expr {min($room, $face - [$obox xMax])}] }
      if {$orient eq "MY" && [$obox xMin] >= $face} { set room [expr {min($room, [$obox xMin] - $face)}] }
    }
    if {$room < 13946 && $room < [$core dx]} {
      incr narrow
      if {$narrow <= 3} { puts "note: [$inst getName] faces [um $room] um" }
    }
  }
  result [expr {$turned == 0}] "[llength $macros] SRAMs in R0 or MY, $turned turned"
  result [expr {$narrow == 0}] "$narrow SRAM pin edges facing under 14 um"
  if {$level eq "fdb_home"} {
    set pairs 0
    set broken 0
    foreach inst $macros {
      if {![regexp {g_shard\\?\[(\d)\\?\].*g_bank\\?\[(\d)\\?\].*g_word\\?\[(\d)\\?\]} [$inst getName] -> shard bank word]} continue
      set pair($shard,$word,$bank) $inst
    }
    foreach key [array names pair *,0] {
      lassign [split $key ,] shard word
      set west $pair($shard,$word,0)
      set east $pair($shard,$word,1)
      incr pairs
      if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"
          || [[$west getBBox] xMax] >= [[$east getBBox] xMin]
          || [[$west getBBox] yMin] != [[$east getBBox] yMin]} { incr broken }
    }
    result [expr {$pairs == 16 && $broken == 0}] "$pairs mirrored bank pairs, $broken not facing each other"
  }
}

# Scan chains
# fdb_pkg and the plan fix the number of chains of each level and keep each chain to one clock
# domain. The plan aims at about 1,000 cells a chain, which the lengths are reported against.
set planned [dict get {fdb_cache 20 fdb_home 26 fdb_top 10} $level]
set configured 0
foreach {domain count} $scan_chains { incr configured $count }
result [expr {$configured == $planned}] "$configured chains configured, $planned planned"
set pkg [open rtl/fdb_pkg.sv]
set text [read $pkg]
close $pkg
set constant [dict get {fdb_cache CACHE_SCAN_CHAINS fdb_home HOME_SCAN_CHAINS fdb_top TOP_SCAN_CHAINS} $level]
regexp "$constant = (\\d+)" $text -> declared
result [expr {$declared == $planned}] "$constant is $declared in fdb_pkg"

# Follow each chain from its scan_in port through SI and QN to scan_out, across the buffers and
# delay cells that repair puts on the scan wires
proc buffered_loads {net} {
  set loads {}
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set following {}
    foreach current $nets {
      foreach pin [$current getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set output [$inst findITerm Y]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend following [$output getNet]
        } else {
          lappend loads $pin
        }
      }
      foreach port [$current getBTerms] { lappend loads $port }
    }
    set nets $following
  }
  return $loads
}
proc next_scan_flop {net} {
  foreach load [buffered_loads $net] {
    if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} { return [$load getInst] }
  }
  return ""
}
proc buffered_ports {net} {
  set names {}
  foreach load [buffered_loads $net] { if {[string match *dbBTerm* $load]} { lappend names [$load getName] } }
  return $names
}

set on_chain 0
set chains 0
set mixed 0
set bad_ends 0
set lengths {}
for {set chain $first_chain} {$chain < $first_chain + $configured} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} { fail "no port scan_in\[$chain\]"; continue }
  set net [$port getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    set next [next_scan_flop $net]
    if {$next eq "" || $length > 100000} break
    incr length
    set last $next
    lappend domains [clock_of $next]
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set reaches [expr {"scan_out\[$chain\]" in [buffered_ports $net]}]
  if {$length > 0 && $reaches} { incr chains }
  incr on_chain $length
  lappend lengths $length
  if {[llength [lsort -unique $domains]] > 1} { incr mixed }
  if {$last ne "" && [string match $sync_first_stage [$last getName]]} { incr bad_ends }
}
result [expr {$chains == $configured}] "$chains of $configured chains run from scan_in to scan_out"
result [expr {$mixed == 0}] "$mixed chains mix clock domains"
result [expr {$bad_ends == 0}] "$bad_ends chains end on a synchronizer's first stage"
set scan_flops 0
foreach inst $cells { if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops } }
result [expr {$on_chain == $scan_flops}] "$on_chain of $scan_flops scan flops on a chain"
set longest [tcl::mathfunc::max {*}$lengths]
puts "note: chain lengths $lengths, longest $longest against the plan's aim of about 1,000"
