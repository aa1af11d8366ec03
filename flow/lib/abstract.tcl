# Abstract views of a partition

set level $::env(LEVEL)
set build $::env(LEVEL_BUILD)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)
source flow/lib/kit.tcl
source flow/$level/setup.tcl
set views $build/views
file mkdir $views

# Read one corner alone
# With several corners in one session, every view takes the slow corner's clock-to-output,
# which hides hold misses at the top.
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
define_corners $corner
foreach {tag vt} $vt_names { foreach lib [kit_libs $kit_corner $vt] { read_liberty -corner $corner $lib } }
foreach macro $macros { read_liberty -corner $corner [macro_liberty $macro $corner] }

# Take the latest of the finished, clock-tree and placed databases
set source $build/place.odb
if {![file exists $source]} { error "no placed database of $level: run its placement first" }
foreach stage {cts finish} {
  if {[file exists $build/$stage.odb] && [file mtime $build/$stage.odb] >= [file mtime $source]} {
    set source $build/$stage.odb
  }
}
read_db $source
puts "flow: $level $corner views from $source"

# Drop the port drivers from the constraints
# write_timing_model counts a clock port's driving cell into every arc (25 ps), so the top would
# read hold from the block 23 ps better than flat timing does.
set in [open constraints/$level.func.sdc]
set text [read $in]
close $in
set out [open $views/$level.view.sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $out $line }
}
close $out

# Time the partition with the test pins free, so that the model keeps the scan and test arcs
set built [expr {![string match *place.odb $source]}]
if {$built} { set ::clock_tree_built 1 }
set ::flow_sdc 1
read_sdc $views/$level.view.sdc
if {$built} { set_propagated_clock [all_clocks] }

# Time on the extracted wires of a finished block, else on estimates
if {[string match *finish.odb $source]} {
  read_spef $build/finish.spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Write the timing model and, once, the outline and pins
write_timing_model -corner $corner -library_name ${level}_$corner $views/${level}_$corner.lib
puts "flow: wrote $views/${level}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # Set the obstructions back from the pin edges
  # The bloated obstruction of a layer covers the whole outline, the block's own pins included,
  # and the top's router shorted every partition pin to it. On each layer that holds pins it
  # now stops 0.5 um inside the outline, clear of the pins, which reach 0.4 um in.
  set in [open $views/$level.lef]
  set text [read $in]
  close $in
  set obstructions [string first "\n  OBS" $text]
  set pin_layers {}
  foreach {match layer} [regexp -all -inline {LAYER (M\d) ;} [string range $text 0 $obstructions]] {
    lappend pin_layers $layer
  }
  set pin_layers [lsort -unique $pin_layers]
  set head [string range $text 0 $obstructions]
  set tail [string range $text [expr {$obstructions + 1}] end]
  set inset 0.5
  foreach layer $pin_layers {
    set pattern "(LAYER $layer ;\\s+RECT\\s+)(\\S+) (\\S+) (\\S+) (\\S+) ;"
    if {[regexp $pattern $tail -> lead x0 y0 x1 y1]} {
      set box [format "%s%.3f %.3f %.3f %.3f ;" $lead [expr {$x0 + $inset}] [expr {$y0 + $inset}] \
        [expr {$x1 - $inset}] [expr {$y1 - $inset}]]
      regsub $pattern $tail [string map {\\ \\\\ & \\&} $box] tail
    }
  }
  set out [open $views/$level.lef w]
  puts -nonewline $out "$head$tail"
  close $out
  puts "flow: wrote $views/$level.lef, pins open on [join $pin_layers {, }]"
}
