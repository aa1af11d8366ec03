# Flat timing of the whole block

set started [clock seconds]
source scripts/flat_design.tcl
set mode $::env(FLAT_MODE)
if {$mode ni {func shift}} { stop "mode $mode is neither func nor shift" }

# Read the top's constraints on the built clock tree
set ::clock_tree_built 1
set top_constraints [constraint_file fdb_top $mode]
puts "flat: fdb_top constraints $top_constraints"
read_sdc $top_constraints
set_propagated_clock [all_clocks]

# Apply the partitions' own clock crossings to each instance
# The top's constraints time the partitions as views, which hide the ring nodes' crossings
# between clk and ring_clk. Without these exceptions the crossings are timed as synchronous.
proc crossing_patterns {file} {
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp {\nset clk_period (\d+)} $text -> period] ||
      ![regexp {\nset ring_to_core \[get_pins \{([^\}]+)\}\]} $text -> to_core] ||
      ![regexp {\nset core_to_ring \[get_pins \{([^\}]+)\}\]} $text -> to_ring]} {
    stop "clock crossings of $file not understood"
  }
  return [list $period $to_core $to_ring]
}
set files [dict create fdb_top $top_constraints]
foreach {instance level} $partitions {
  if {![dict exists $files $level]} {
    dict set files $level [constraint_file $level $mode]
    puts "flat: $level constraints [dict get $files $level]"
  }
}
set crossing_pins 0
foreach {instance level} $partitions {
  lassign [crossing_patterns [dict get $files $level]] period to_core to_ring
  set core_pins [get_pins -quiet [lmap pattern $to_core { string cat $instance/ $pattern }]]
  set ring_pins [get_pins -quiet [lmap pattern $to_ring { string cat $instance/ $pattern }]]
  if {![llength $core_pins] || ![llength $ring_pins]} { stop "clock crossings of $level match nothing in $instance" }
  set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_pins
  set_false_path -hold -from [get_clocks ring_clk] -to $core_pins
  set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to $ring_pins
  set_false_path -hold -from [get_clocks clk] -to $ring_pins
  puts "flat: $instance crossings: [llength $core_pins] pins into clk, [llength $ring_pins] into ring_clk"
  incr crossing_pins [expr {[llength $core_pins] + [llength $ring_pins]}]
}

# Worst and total slack of one side
proc slack_figures {side} {
  set worst [report_text report_worst_slack -$side -digits 1]
  set total [report_text report_tns -$side -digits 1]
  if {![regexp "worst slack $side (\\S+)" $worst -> wns] || ![string is double -strict $wns] ||
      ![regexp "tns $side (\\S+)" $total -> tns] || ![string is double -strict $tns]} {
    stop "$side slack report not understood: [string trim $worst] [string trim $total]"
  }
  return [list $wns $tns]
}
lassign [slack_figures max] setup_wns setup_tns
lassign [slack_figures min] hold_wns hold_tns
puts "flat: $corner $mode setup WNS $setup_wns ps, TNS $setup_tns ps"
puts "flat: $corner $mode hold WNS $hold_wns ps, TNS $hold_tns ps"

# Count the failing ends and list the ten worst paths of each side
set limit 100000
set worst {}
foreach side {max min} {
  set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count $limit -endpoint_path_count 1]
  dict set count $side [llength $failing]
  set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set lines {}
  foreach path [lrange $paths 0 9] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { stop "path slack $slack not understood" }
    lappend lines [format "%9.1f  %s -> %s" $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if {![llength $lines]} { stop "no $side paths found" }
  dict set worst $side $lines
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 1 > $out/$corner.$mode.[dict get {max setup min hold} $side].rpt
}

# Count unclocked register pins and untimed ends
set text [report_text check_setup -no_clock -unconstrained_endpoints]
set unclocked 0
set unconstrained 0
regexp {There (?:is|are) (\d+) unclocked} $text -> unclocked
regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained
set text [report_text check_setup -verbose -no_clock -unconstrained_endpoints]
set gaps [open $out/$corner.$mode.gaps.rpt w]
puts $gaps $text
close $gaps

# Write the summary
set result [expr {$setup_wns >= 0 && $hold_wns >= 0 ? "PASS" : "FAIL"}]
set summary [open $out/$corner.$mode.summary w]
puts $summary "revision [expr {$revision eq "" ? "a" : $revision}]"
puts $summary "corner $corner"
puts $summary "mode $mode"
dict for {level file} $files { puts $summary "constraints $level $file" }
dict for {level files} $inputs {
  dict for {kind path} $files { puts $summary "[string tolower $kind] $level $path" }
}
puts $summary "crossing_pins $crossing_pins"
puts $summary "setup_wns $setup_wns"
puts $summary "setup_tns $setup_tns"
puts $summary "setup_failing_ends [dict get $count max]"
puts $summary "hold_wns $hold_wns"
puts $summary "hold_tns $hold_tns"
puts $summary "hold_failing_ends [dict get $count min]"
puts $summary "unclocked_register_pins $unclocked"
puts $summary "unconstrained_ends $unconstrained"
puts $summary "result $result"
foreach {side name} {max setup min hold} {
  puts $summary "worst $name paths (slack ps, startpoint -> endpoint):"
  foreach line [dict get $worst $side] { puts $summary "  $line" }
}
close $summary
puts "flat: $corner $mode failing ends: setup [dict get $count max], hold [dict get $count min]"
puts "flat: $corner $mode unclocked register pins $unclocked, unconstrained ends $unconstrained"
puts "flat: $corner $mode $result in [expr {[clock seconds] - $started}] s, summary $out/$corner.$mode.summary"
exit [expr {$result eq "PASS" ? 0 : 1}]
