# Floorplan and scan targets of the placed levels
#
# Run by make check-floorplan. Under tclsh it runs itself in the router once per level, with
# the router's command line in ROUTER, and adds up the results; in the router it checks the
# level named by CHECK_LEVEL. CHECK_SIGNAL_LAYERS_<level> replaces a level's signal_layers
# setting, to see the check fail on a wrong one.

set levels {fdb_cache fdb_home fdb_top}

source [file join [file dirname [info script]] layout_rules.tcl]

# Run every level and add up
if {[info commands read_db] eq ""} {
  run_levels [info script] $levels
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

set level $::env(CHECK_LEVEL)
set build [file join [file dirname [file normalize [info script]]] .. build $level]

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
sort_instances $block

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

# Utilization, or the fill of the top's band
if {$level ne "fdb_top"} {
  check_utilization $block $cells $macros $utilization
} else {
  set cell_area [area_of $cells]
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
check_pin_sides $level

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
