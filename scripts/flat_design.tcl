# Flat design of the whole block

set corner $::env(FLAT_CORNER)
set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$build/flat"}]
set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]
file mkdir $out
source flow/lib/kit.tcl

# Stop on a bad input, apart from a timing result
proc stop {message} {
  puts "flat: ERROR: $message"
  exit 2
}

# Constraint file of a level in one mode and revision
# FLAT_REVISION names a revision other than rev A. A partition without its own file for that
# revision ships rev A's, as rev B's home does in both modes and rev B's cache in shift mode. The
# top must have its own, so that a misspelt revision stops.
set revision [expr {[info exists ::env(FLAT_REVISION)] ? $::env(FLAT_REVISION) : ""}]
proc constraint_file {level mode} {
  set file constraints/$level.$mode.sdc
  if {$::revision ne "" && ($level eq "fdb_top" || [file exists constraints/${level}_$::revision.$mode.sdc])} {
    set file constraints/${level}_$::revision.$mode.sdc
  }
  if {![file readable $file]} { stop "no constraints of $level in $mode mode at $file" }
  return $file
}

# Run a report and keep its text
proc report_text {args} {
  with_output_to_variable text $args
  return $text
}

# Find each level's netlist and parasitics
# FLAT_NETLIST_<level> and FLAT_SPEF_<level> replace the finished ones, for example with a
# netlist written from an earlier stage's database.
set levels {fdb_cache fdb_home fdb_top}
set inputs {}
foreach level $levels {
  foreach {kind suffix} {NETLIST v SPEF spef} {
    set variable FLAT_${kind}_$level
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : "$build/$level/finish.$suffix"}]
    if {![file readable $path] || [file size $path] == 0} { stop "$level has no [string tolower $kind] at $path" }
    dict set inputs $level $kind $path
    puts "flat: $level [string tolower $kind] $path"
  }
}

# Read the cells and SRAMs of one corner
switch $corner {
  slow { set kit_corner SS }
  fast { set kit_corner FF }
  default { stop "corner $corner is neither slow nor fast" }
}
dict for {tag vt} $vt_names {
  foreach lib [kit_libs $kit_corner $vt] { read_liberty $lib }
}
set srams {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
foreach sram $srams { read_liberty [macro_liberty $sram $corner] }

# Link the top with the partitions' own netlists in place of their views
# No LEF is read, so the design is linked from Liberty for timing alone, and the fill, tap and
# decap cells become empty boxes. Every other cell must come from Liberty.
foreach level $levels {
  if {[catch {read_verilog [dict get $inputs $level NETLIST]} message]} { stop "netlist of $level not read: $message" }
}
if {[catch {link_design fdb_top} message]} { stop "fdb_top not linked: $message" }

# Check the hierarchy and the cells
set partitions {u_cache0 fdb_cache u_cache1 fdb_cache u_cache2 fdb_cache u_cache3 fdb_cache u_home fdb_home}
foreach {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $level} {
    stop "$instance is not linked to the $level netlist"
  }
}
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0"]
set unlinked {}
set physical 0
foreach cell $leaves {
  if {[get_property $cell liberty_cell] ni {"" NULL}} continue
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $cell] ($master)"
  }
}
if {[llength $unlinked]} {
  stop "[llength $unlinked] cells are in no Liberty file, first [lindex $unlinked 0]"
}
puts "flat: linked fdb_top with [expr {[llength $leaves] - $physical}] cells and $physical physical cells"

# Read each partition's parasitics once for every instance, then the top's own
foreach {instance level} [list {*}$partitions "" fdb_top] {
  set path [dict get $inputs $level SPEF]
  set options [expr {$instance eq "" ? {} : [list -path $instance]}]
  if {[catch {read_spef {*}$options $path} message]} { stop "parasitics $path not read: $message" }
}

# Check that every driver of a net has its wires
# Drivers without a load, such as the carry outputs of adders whose sum alone is used, have
# no wires and are left out.
set text [report_text report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "parasitic annotation report not understood"
}
set missing {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { stop "unannotated driver $name not found in the design" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing] || $partial > 0} {
  stop "[llength $missing] driven nets have no parasitics and $partial have them in part, first [lindex $missing 0]"
}
puts "flat: parasitics on every driven net, [expr {$unannotated - [llength $missing]}] drivers without a load"
