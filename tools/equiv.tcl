# Equivalence of a level's last netlist with its RTL

package require json

set level [lindex $argv 0]
set root [pwd]
set build [file normalize $::env(BUILD)/$level]
set threads $::env(THREADS)
set budget $::env(EQUIV_WALL_S)
set start [clock seconds]
puts "equivalence: $level"

proc fail {text} {
  puts "equivalence: FAIL: $text"
  exit 1
}

# Take the furthest stage of place, cts, groute and route whose database is newer than the one
# before it. A database older than its predecessor comes from an earlier run.
set stage ""
set previous 0
foreach candidate {place cts groute route} {
  set database $build/$candidate.odb
  if {![file exists $database] || [file mtime $database] < $previous} break
  set stage $candidate
  set previous [file mtime $database]
}
if {$stage eq ""} { fail "no placed database in $build" }
puts "equivalence: netlist of $build/$stage.odb"

# Read the level's kit and settings for its libraries and black boxes
set ::env(LEVEL) $level
set ::env(LEVEL_BUILD) $build
source flow/lib/kit.tcl
source flow/$level/setup.tcl
set boxes [expr {[info exists black_boxes] ? $black_boxes : {}}]
set libraries $slow_libs
foreach macro $macros {
  if {$macro ni $boxes} { lappend libraries [macro_liberty $macro slow] }
}

# Clear the working folder
# The checker refuses inputs in its own folder and paths through a link, so the folder is the
# real path and the inputs lie one folder below it.
set work $build/equiv
file delete -force $work
file mkdir $work/in

# Write the netlist from the database, without the scan outputs, which the RTL ties off
set ::env(STAGE) $stage
set ::env(NETLIST) $work/in/net.v
set ::env(REMOVED_PORTS) {^scan_out\[}
if {[catch {exec {*}$::env(ROUTER) -log $work/netlist.log flow/lib/netlist.tcl 2>@1} message]} {
  fail "netlist not written, see $work/netlist.log"
}
foreach line [split $message \n] {
  if {[string match "flow: *" $line]} { puts "equivalence: [string range $line 6 end]" }
}

# Write the reference from the RTL files that the level's design description lists
set in [open designs/$level.json]
set design [json::json2dict [read $in]]
close $in
set sources {}
foreach file [dict get $design files] {
  lappend sources [regsub {^rtl/} $file "$::env(RTL_DIR)/"]
}
set options [list ref --top $level --remove-port scan_out --findings $work/in/ref.findings -o $work/in/ref.v]
foreach library $libraries { lappend options --lib $library }
foreach box $boxes { lappend options --blackbox $box }
if {[catch {exec {*}$::env(SYNTH) {*}$options {*}$sources >& $work/ref.log}]} {
  fail "reference not written, see $work/ref.log"
}
puts "equivalence: reference of [llength $sources] RTL files, [llength $boxes] black boxes"

# Copy the synthesis stages, which guide the search
file mkdir $work/stages
foreach file [glob -nocomplain -directory $build/stages *] {
  if {[catch {file link -hard $work/stages/[file tail $file] $file}]} {
    file copy $file $work/stages
  }
}

# Write the job
# The RTL reads some arrays past their end, where simulation gives x, so an x of the reference
# may take any value. Both resets are held for one edge of each clock, since without them no
# relation between the registers is found. The pulse rule is off with two clocks, so glitches
# and crossings are left to the sign-off checks.
set quoted [lmap library $libraries { string cat ' $library ' }]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'ring_clk'\]"
puts $job "settle_on: two_clocks"
puts $job "reset: {rst_n: 0, ring_rst_n: 0}"
puts $job "reset_cycles: 1"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Run the check
cd $work
set verdict ""
set run [open "| $::env(EQUIV) --config job.yaml 2>@1"]
set output [open eqcheck.out w]
while {[gets $run line] >= 0} {
  puts $output $line
  if {[string match "eqcheck: *" $line]} { puts "equivalence: [string range $line 9 end]" }
  if {[regexp {Verdict: (.*)$} $line -> verdict]} { puts "equivalence: $verdict" }
}
close $output
set status 0
if {[catch {close $run}]} {
  set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : 5}]
}
cd $root

set seconds [expr {[clock seconds] - $start}]
if {$verdict eq ""} { set verdict "no verdict, see $work/eqcheck.out" }

# Name the first difference or the reason there is no answer
if {$status != 0 && ![catch {open $work/report.json} in]} {
  set report [json::json2dict [read $in]]
  close $in
  if {[dict exists $report why]} { puts "equivalence: [dict get $report why]" }
}
if {$status != 0} { fail "$level $stage, exit $status after $seconds s: $verdict" }
puts "equivalence: pass: $level $stage equal to its RTL in $seconds s"
