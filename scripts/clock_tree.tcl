# Clock insertion and skew on flat timing

set started [clock seconds]
source scripts/flat_design.tcl

# Limits of the Havre-FDB block implementation specification, section Targets: insertion from
# the block pin, skew across the block and skew within a partition, in ps
set limits {insertion 640 block_skew 120 partition_skew 60}
foreach {name variable} {insertion FLAT_INSERTION_LIMIT block_skew FLAT_BLOCK_SKEW_LIMIT partition_skew FLAT_PARTITION_SKEW_LIMIT} {
  if {[info exists ::env($variable)]} {
    if {![string is double -strict $::env($variable)]} { stop "$variable is no number" }
    dict set limits $name $::env($variable)
  }
}

# Read the functional constraints on the built clock tree
set ::clock_tree_built 1
set top_constraints [constraint_file fdb_top func]
puts "flat: fdb_top constraints $top_constraints"
read_sdc $top_constraints
set_propagated_clock [all_clocks]

# Late arrival of each clock's rising edge at a pin
proc rising_arrivals {pin} {
  set text [report_text report_arrival -digits 3 $pin]
  set found {}
  foreach {match clock late} [regexp -all -inline {\((\S+) \^\) r [-\d.]+:([-\d.]+)} $text] {
    dict set found $clock $late
  }
  return $found
}

# Collect the sinks: register clock pins and the SRAMs' clock pins
set sinks [dict create]
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] $pin }
set srams [get_cells -hierarchical -filter "is_memory == 1"]
foreach pin [get_pins -quiet -of_objects $srams -filter "is_register_clock == 1"] {
  dict set sinks [get_full_name $pin] $pin
}
set sram_pins [llength [get_pins -quiet -of_objects $srams -filter "is_register_clock == 1"]]
if {[llength $srams] != 72 || $sram_pins != 72} {
  stop "expected 72 SRAMs with one clock pin each, found [llength $srams] with $sram_pins"
}
puts "flat: [dict size $sinks] clock sinks, of which $sram_pins SRAM clock pins"

# Measure each sink from its clock port
set clocks {clk ring_clk}
foreach clock $clocks {
  set port_arrival [rising_arrivals [get_ports $clock]]
  if {![dict exists $port_arrival $clock]} { stop "no arrival of $clock at its port" }
  dict set source $clock [dict get $port_arrival $clock]
}
set unreached {}
dict for {name pin} $sinks {
  set arrivals [rising_arrivals $pin]
  if {![dict size $arrivals]} { lappend unreached $name; continue }
  dict for {clock late} $arrivals {
    if {$clock ni $clocks} { stop "sink $name is reached by unknown clock $clock" }
    set scope fdb_top
    regexp {^(u_cache\d|u_home)/} $name -> scope
    lappend delay($clock,$scope) [list [expr {$late - [dict get $source $clock]}] $name]
  }
}
if {[llength $unreached]} {
  stop "[llength $unreached] sinks have no rising clock arrival, first [lindex $unreached 0]"
}

# Judge every clock over the block, each partition and the top's own registers
# The top's own registers count in the block and against the insertion limit, but they are no
# partition, so no partition skew applies to them alone.
set violations 0
set rows {}
foreach clock $clocks {
  set all {}
  set partition_scopes {}
  foreach key [lsort [array names delay $clock,*]] {
    lappend all {*}$delay($key)
    set scope [lindex [split $key ,] 1]
    if {$scope ne "fdb_top"} { lappend partition_scopes $scope }
  }
  if {![llength $all]} { stop "no sinks of $clock" }
  foreach scope [list block {*}$partition_scopes fdb_top] {
    if {$scope eq "fdb_top" && ![info exists delay($clock,fdb_top)]} continue
    set entries [expr {$scope eq "block" ? $all : $delay($clock,$scope)}]
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] least earliest
    lassign [lindex $sorted end] most latest
    set skew [expr {$most - $least}]
    switch $scope {
      block { set skew_limit [dict get $limits block_skew] }
      fdb_top { set skew_limit "" }
      default { set skew_limit [dict get $limits partition_skew] }
    }
    set pass [expr {$most <= [dict get $limits insertion] && ($skew_limit eq "" || $skew <= $skew_limit)}]
    if {!$pass} { incr violations }
    set limit_text [dict get $limits insertion]/[expr {$skew_limit eq "" ? "-" : $skew_limit}]
    lappend rows [list $clock $scope [llength $entries] $least $most $skew $limit_text [expr {$pass ? "pass" : "FAIL"}] $earliest $latest]
  }
}

# Print and write the table
set table [open $out/clock_tree.$corner.txt w]
set header [format "%-9s %-9s %7s %8s %8s %7s %9s  %s" clock scope sinks min max skew limit result]
puts "flat: $corner clock insertion and skew in ps, limit insertion/skew"
puts "flat: $header"
puts $table "corner $corner"
puts $table "limits insertion [dict get $limits insertion] block_skew [dict get $limits block_skew] partition_skew [dict get $limits partition_skew]"
puts $table $header
foreach row $rows {
  lassign $row clock scope count least most skew limit_text result
  set line [format "%-9s %-9s %7d %8.1f %8.1f %7.1f %9s  %s" $clock $scope $count $least $most $skew $limit_text $result]
  puts "flat: $line"
  puts $table $line
}
puts $table "earliest and latest sink of each scope:"
foreach row $rows {
  lassign $row clock scope count least most skew limit_text result earliest latest
  puts $table "  $clock $scope [format %.1f $least] $earliest"
  puts $table "  $clock $scope [format %.1f $most] $latest"
}
close $table

set result [expr {$violations ? "FAIL" : "PASS"}]
puts "flat: $corner clock tree $result, $violations scopes over a limit, in [expr {[clock seconds] - $started}] s, table $out/clock_tree.$corner.txt"
exit [expr {$violations ? 1 : 0}]
