# Layout rules shared by the level checks

proc pass {text} { puts "pass: $text" }
proc fail {text} { puts "FAIL: $text" }
proc result {ok text} { if {$ok} { pass $text } else { fail $text } }
proc um {value} { expr {$value / 1000.0} }

# Run a check script in the router once per level and add up its lines
# A level's "count: NAME VALUE" lines are kept in counts(LEVEL,NAME) for the totals.
proc run_levels {script levels} {
  global passed failed counts
  set passed 0
  set failed 0
  foreach level $levels {
    puts "check: $level"
    set ::env(CHECK_LEVEL) $level
    set log [open "| $::env(ROUTER) $script 2>@1"]
    while {[gets $log line] >= 0} {
      if {[regexp {^(pass|FAIL|note): } $line -> kind]} {
        puts "  $line"
        if {$kind eq "pass"} { incr passed }
        if {$kind eq "FAIL"} { incr failed }
      }
      if {[regexp {^count: (\S+) (\S+)$} $line -> name value]} { set counts($level,$name) $value }
      if {[regexp {^Error} $line]} { puts "  FAIL: $line"; incr failed }
    }
    if {[catch {close $log} message]} {
      if {![string match *exited* $::errorCode] && ![string match CHILDSTATUS* $::errorCode]} {
        puts "  FAIL: $level check did not finish: $message"
        incr failed
      }
    }
  }
}

# Sort a block's instances into macros and cells, leaving out fill and decap
proc sort_instances {block} {
  upvar macros macros cells cells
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
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Utilization of a partition, counting cells, taps and macros over the core
# The core is sized for 62% from the synthesized cells grown by a quarter. Above 68% a block of
# this kind no longer routed clean, and below 56% the outline is more than a tenth too large,
# so both bounds fail.
proc check_utilization {block cells macros target {bounds {56 68}}} {
  lassign $bounds low high
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set share [expr {100.0 * ([area_of $cells] + [area_of $macros]) / $core_area}]
  result [expr {$share >= $low && $share <= $high}] \
    [format "utilization %.1f%% (target %.0f%%, %g%% to %g%%)" $share [expr {100 * $target}] $low $high]
}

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

# CHECK_HOST_EDGE names the top's host edge, west in rev A.
proc check_pin_sides {level} {
  global block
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
}
