# Port budgets of a constraint file

set sdc [expr {[info exists ::env(BUDGET_SDC)] ? $::env(BUDGET_SDC) : "constraints/fdb_top_revb.func.sdc"}]
set database [expr {[info exists ::env(BUDGET_DATABASE)] ? $::env(BUDGET_DATABASE) : "build/fdb_top/revb.odb"}]
set out [expr {[info exists ::env(BUDGET_OUT)] ? $::env(BUDGET_OUT) : "build/budgets"}]
file mkdir $out

# Budgets of the Havre-FDB block implementation specification, sections Targets and Rev B ECO:
# the share of each clock's period that the logic outside the block keeps, inputs and outputs
set budgets {
  pipe*       clk       55
  host_*      clk       50
  ring_in_*   ring_clk  45
  ring_out_*  ring_clk  45
}

# Stop on a bad input, apart from a budget result
proc stop {message} {
  puts "budgets: ERROR: $message"
  exit 2
}

# Read the layout and the cells, then the constraints as the layout flow would, before the tree
source flow/lib/kit.tcl
foreach lib $slow_libs { read_liberty $lib }
foreach macro {fdb_cache fdb_home} { read_liberty build/$macro/views/${macro}_slow.lib }
if {![file readable $database]} { stop "no database at $database" }
if {![file readable $sdc]} { stop "no constraints at $sdc" }
read_db $database
if {[catch {read_sdc $sdc} message]} { stop "$sdc not read: $message" }
puts "budgets: $sdc on $database"

# Write the constraints back, one delay of one port a line
write_sdc $out/written.sdc
set in [open $out/written.sdc]
set text [read $in]
close $in
set periods {}
foreach {match name period} [regexp -all -inline {create_clock -name (\S+) -period ([\d.]+)} $text] {
  dict set periods $name $period
}
set delays {}
foreach line [split $text "\n"] {
  if {![regexp {^set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max)?.*\[get_ports \{(.+)\}\]$} \
          $line -> direction value clock side port]} continue
  if {$side eq ""} {
    dict lappend delays $port [list $direction $clock -min $value] [list $direction $clock -max $value]
  } else {
    dict lappend delays $port [list $direction $clock $side $value]
  }
}
if {![dict size $delays]} { stop "no port delays in $sdc" }

# Judge every port of each interface
set failed 0
foreach {pattern clock percent} $budgets {
  if {![dict exists $periods $clock]} { stop "$sdc has no clock $clock" }
  set wanted [expr {$percent / 100.0 * [dict get $periods $clock]}]
  set ports [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  if {![llength $ports]} { stop "no port matches $pattern" }
  set least_max ""
  set most_min ""
  set misses {}
  foreach port $ports {
    set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "input" : "output"}]
    set entries [expr {[dict exists $delays $port] ? [dict get $delays $port] : {}}]
    foreach side {-max -min} {
      set values [lmap entry $entries { lassign $entry kind from edge value
        expr {$kind eq $direction && $from eq $clock && $edge eq $side ? $value : [continue]} }]
      if {![llength $values]} { lappend misses "$port has no $direction $side delay on $clock"; continue }
      foreach value $values {
        if {$side eq "-max"} {
          set least_max [expr {$least_max eq "" ? $value : min($least_max, $value)}]
          if {$value < $wanted - 0.001} { lappend misses [format "%s %s -max %.1f ps, under %.1f ps" $port $direction $value $wanted] }
        } else {
          set most_min [expr {$most_min eq "" ? $value : max($most_min, $value)}]
          if {$value > 0.001} { lappend misses [format "%s %s -min %.1f ps, over 0" $port $direction $value] }
        }
      }
    }
  }
  set result [expr {[llength $misses] ? "FAIL" : "pass"}]
  puts [format "budgets: %s %-11s %4d ports, %s %d%%: least -max %s ps, greatest -min %s ps, %d misses" $result $pattern \
    [llength $ports] $clock $percent $least_max $most_min [llength $misses]]
  foreach miss [lrange $misses 0 4] { puts "budgets:   $miss" }
  if {[llength $misses]} { incr failed }
}
puts "budgets: [expr {$failed ? "FAIL" : "PASS"}], $failed of [expr {[llength $budgets] / 3}] interfaces short of their budget"
exit [expr {$failed ? 1 : 0}]
