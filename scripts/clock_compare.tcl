# Clock tree and disturbance of rev B against rev A

set inputs [expr {[info exists ::env(COMPARE_IN)] ? $::env(COMPARE_IN) : "build/compare"}]
set report_path [expr {[info exists ::env(COMPARE_REPORT)] ? $::env(COMPARE_REPORT) : "$inputs/clock_compare.txt"}]
set levels {fdb_cache fdb_home fdb_top}
set corners {slow fast}

# The specification's limit on the ECO: 3% of each level's standard cells in rev A
set limit_pct 3.0

# Stop on a bad input, apart from a comparison result
proc stop {message} {
  puts "compare: ERROR: $message"
  exit 2
}

# Cell list of one revision and level; COMPARE_A_<level> or COMPARE_B_<level> replaces it
proc input {revision level} {
  global inputs
  set variable COMPARE_[string toupper $revision]_$level
  expr {[info exists ::env($variable)] ? $::env($variable) : "$inputs/$revision/$level.cells"}
}

# Read a cell list: standard cells with their places, clock tree cells with their sinks
proc read_cells {path} {
  if {![file readable $path] || [file size $path] == 0} { stop "no cell list at $path" }
  set in [open $path]
  set cells {}
  set clock {}
  while {[gets $in line] >= 0} {
    switch [lindex $line 0] {
      cell { dict set cells [lindex $line 1] [lrange $line 2 5] }
      clock { dict set clock [lindex $line 1] [lrange $line 2 6] }
      default { stop "$path: line not understood: [string range $line 0 80]" }
    }
  }
  close $in
  if {![dict size $cells] || ![dict size $clock]} { stop "$path holds no standard cells or no clock tree" }
  return [list $cells $clock]
}

set report [open $report_path w]
proc say {text} {
  global report
  puts "compare: $text"
  puts $report $text
}
set failed 0

# Compare the clock trees cell by cell: name, master, place, orientation and sinks
foreach level $levels {
  lassign [read_cells [input a $level]] cells(a,$level) clock_a
  lassign [read_cells [input b $level]] cells(b,$level) clock_b
  set differences {}
  dict for {name entry} $clock_a {
    if {![dict exists $clock_b $name]} { lappend differences "$name ([lindex $entry 0]) is not in rev B"; continue }
    lassign $entry master x y orient sinks
    lassign [dict get $clock_b $name] new_master new_x new_y new_orient new_sinks
    if {$new_master ne $master} { lappend differences "$name resized from $master to $new_master" }
    if {[list $x $y $orient] ne [list $new_x $new_y $new_orient]} {
      lappend differences "$name moved from $x $y $orient to $new_x $new_y $new_orient"
    }
    if {$new_sinks ne $sinks} {
      set lost [lmap sink $sinks { expr {$sink in $new_sinks ? [continue] : $sink} }]
      set gained [lmap sink $new_sinks { expr {$sink in $sinks ? [continue] : $sink} }]
      lappend differences "$name drives other sinks: [llength $lost] lost, first [lindex $lost 0], [llength $gained] gained, first [lindex $gained 0]"
    }
  }
  dict for {name entry} $clock_b {
    if {![dict exists $clock_a $name]} { lappend differences "$name ([lindex $entry 0]) is new in rev B" }
  }
  set sinks 0
  dict for {name entry} $clock_a { incr sinks [llength [lindex $entry 4]] }
  set result [expr {[llength $differences] ? "FAIL" : "pass"}]
  say [format "%s %-9s clock tree: %d cells and ports with %d sinks in rev A, %d in rev B, %d differences" \
    $result $level [dict size $clock_a] $sinks [dict size $clock_b] [llength $differences]]
  foreach difference [lrange $differences 0 9] { say "  $difference" }
  if {[llength $differences]} { incr failed }
}

# Count each level's disturbance
# A cell is added or removed by its name, moved if its place or orientation changed, and resized
# if its master changed. The share counts every cell that changed once, against rev A's cells.
foreach level $levels {
  foreach kind {added removed moved resized changed} { set count($kind) 0 }
  set start $cells(a,$level)
  set end $cells(b,$level)
  dict for {name entry} $end {
    if {![dict exists $start $name]} { incr count(added); continue }
    lassign [dict get $start $name] master x y orient
    lassign $entry new_master new_x new_y new_orient
    set moved [expr {[list $x $y $orient] ne [list $new_x $new_y $new_orient]}]
    set resized [expr {$master ne $new_master}]
    incr count(moved) $moved
    incr count(resized) $resized
    incr count(changed) [expr {$moved || $resized}]
  }
  dict for {name entry} $start {
    if {![dict exists $end $name]} { incr count(removed) }
  }
  set total [expr {$count(added) + $count(removed) + $count(changed)}]
  set share [expr {100.0 * $total / [dict size $start]}]
  set result [expr {$share <= $limit_pct ? "pass" : "FAIL"}]
  if {$result eq "FAIL"} { incr failed }
  say [format "%s %-9s disturbance: %d added, %d moved, %d removed, %d resized: %d of %d standard cells, %.2f%%, limit %.0f%%" \
    $result $level $count(added) $count(moved) $count(removed) $count(resized) $total [dict size $start] $share $limit_pct]
}

# Read a flat clock table: insertion and skew of every scope
proc read_table {path} {
  if {![file readable $path]} { stop "no clock table at $path" }
  set in [open $path]
  set rows {}
  while {[gets $in line] >= 0} {
    if {[regexp {^(clk|ring_clk)\s+(\S+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+(\S+)\s+(pass|FAIL)$} $line \
          -> clock scope sinks least most skew limit result]} {
      dict set rows "$clock $scope" [list $sinks $least $most $skew $result]
    }
  }
  close $in
  if {![dict size $rows]} { stop "$path holds no clock rows" }
  return $rows
}

# Put insertion and skew of both revisions side by side, from flat timing of the whole block
foreach corner $corners {
  set table_a [read_table $inputs/a/clock_tree.$corner.txt]
  set table_b [read_table $inputs/b/clock_tree.$corner.txt]
  if {[lsort [dict keys $table_a]] ne [lsort [dict keys $table_b]]} { stop "the $corner tables of rev A and rev B hold other scopes" }
  say "$corner corner, flat timing: insertion and skew in ps, rev A then rev B"
  say [format "  %-18s %7s %15s %7s %15s %7s %6s  %s" "clock and scope" sinks "insertion A" "skew A" "insertion B" "skew B" delta result]
  dict for {key row_a} $table_a {
    lassign $row_a sinks least_a most_a skew_a
    lassign [dict get $table_b $key] sinks_b least_b most_b skew_b result
    if {$sinks_b != $sinks} { say "  $key: $sinks sinks in rev A, $sinks_b in rev B"; set result FAIL }
    if {$result eq "FAIL"} { incr failed }
    say [format "  %-18s %7d %7.1f-%-7.1f %7.1f %7.1f-%-7.1f %7.1f %+6.1f  %s" $key $sinks $least_a $most_a $skew_a \
      $least_b $most_b $skew_b [expr {$most_b - $most_a}] $result]
  }
}

close $report
puts "compare: [expr {$failed ? "FAIL" : "PASS"}], $failed items failed, table in $report_path"
exit [expr {$failed ? 1 : 0}]
