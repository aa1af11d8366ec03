# Abstract views of a partition

set level $::env(LEVEL)
set build $::env(LEVEL_BUILD)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)
source flow/lib/kit.tcl
source flow/$level/setup.tcl

# A revision made by ECO has views of its own, from its own database, wires and constraints
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : ""}]
set view_name [expr {$revision eq "" ? $level : "${level}_$revision"}]
set views [expr {$revision eq "" ? "$build/views" : "$build/views_$revision"}]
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
if {$revision ne ""} { set source $build/$revision.odb }
read_db $source
puts "flow: $view_name $corner views from $source"

# Drop the port drivers from the constraints
# write_timing_model counts a clock port's driving cell into every arc (25 ps), so the top would
# read hold from the block 23 ps better than flat timing does.
set in [open constraints/$view_name.func.sdc]
set text [read $in]
close $in
set out [open $views/$view_name.view.sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $out $line }
}
close $out

# Time the partition with the test pins free, so that the model keeps the scan and test arcs
set built [expr {![string match *place.odb $source]}]
if {$built} { set ::clock_tree_built 1 }
set ::flow_sdc 1
read_sdc $views/$view_name.view.sdc
if {$built} { set_propagated_clock [all_clocks] }

# Time on the extracted wires of a finished block, else on estimates
if {$revision ne ""} {
  read_spef $build/$revision.spef
} elseif {[string match *finish.odb $source]} {
  read_spef $build/finish.spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Write the timing model and, once, the outline and pins
write_timing_model -corner $corner -library_name ${view_name}_$corner $views/${view_name}_$corner.lib
puts "flow: wrote $views/${view_name}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # Cover every routing layer but for an opening around each pin
  # The bloated obstruction covers the block's pins too, and the top's router shorted every pin
  # to it. Held 0.5 um inside the outline on the pin layers instead, it let the top's M6 wires
  # run over the block's own wires along its edges, 27 shorts in the merged GDS. Each layer up
  # to the block's top one is now covered whole, and each pin's opening reaches beyond the pin
  # by the layer's pitch or its spacing to a wide shape, whichever is more (72 nm on M5 and M6).
  # The router holds the obstruction to the wide spacing, so a narrower opening left the pins
  # no clean access and it reached them from M6 through the obstruction. No wire of another
  # net fits in the opening.
  set in [open $views/$level.lef]
  set text [read $in]
  close $in
  set obstructions [string first "\n  OBS" $text]
  set obstructions_end [string first "\n  END" $text $obstructions]
  set head [string range $text 0 $obstructions]
  set tail [string range $text $obstructions_end end]

  # Read the outline and the pin shapes in nm
  # The obstructions end at the outline, since the north pins that stand 0.2 um out of it are
  # reached from above.
  proc nm {value} { expr {round($value * 1000)} }
  regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s+;} $head -> width height
  set outline [list 0 0 [nm $width] [nm $height]]
  set pins {}
  set layer ""
  foreach line [split $head "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s+;} $line -> layer]} continue
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+;} $line -> x0 y0 x1 y1]} {
      dict lappend pins $layer [list [nm $x0] [nm $y0] [nm $x1] [nm $y1]]
    }
  }

  # Rectangles that cover a box but for a set of openings, in slabs between the openings' edges
  proc cover_around {box openings} {
    lassign $box x0 y0 x1 y1
    set ys [list $y0 $y1]
    foreach opening $openings { lappend ys [lindex $opening 1] [lindex $opening 3] }
    set ys [lsort -integer -unique $ys]
    set rects {}
    set running {}
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      set spans {}
      foreach opening $openings {
        lassign $opening ax0 ay0 ax1 ay1
        if {$ay0 <= $ya && $ay1 >= $yb} { lappend spans [list $ax0 $ax1] }
      }
      set gaps {}
      set x $x0
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span sx0 sx1
        if {$sx0 > $x} { lappend gaps [list $x $sx0] }
        set x [expr {max($x, $sx1)}]
      }
      if {$x < $x1} { lappend gaps [list $x $x1] }

      # Extend the rectangles whose span goes on, and close the others
      set next {}
      foreach gap $gaps { dict set next $gap [expr {[dict exists $running $gap] ? [dict get $running $gap] : $ya}] }
      dict for {gap start} $running {
        if {![dict exists $next $gap]} { lappend rects [list [lindex $gap 0] $start [lindex $gap 1] $ya] }
      }
      set running $next
    }
    dict for {gap start} $running { lappend rects [list [lindex $gap 0] $start [lindex $gap 1] $y1] }
    return $rects
  }

  # Write the obstruction of each routing layer up to the block's top one
  set top_layer [lindex [split $signal_layers -] end]
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set covered {}
  set section "\n  OBS\n"
  foreach tech_layer [[ord::get_db_tech] getLayers] {
    if {[$tech_layer getType] ne "ROUTING" || [$tech_layer getRoutingLevel] > $top_level} continue
    set name [$tech_layer getName]
    lassign $outline ox0 oy0 ox1 oy1
    set spacing [$tech_layer getSpacing]
    if {[$tech_layer hasV55SpacingRules]} {
      set spacing [$tech_layer findV55Spacing [expr {round(min($ox1, $oy1) * $dbu / 1000.0)}] 0]
    }
    set margin [expr {round(max([$tech_layer getPitch], $spacing) * 1000.0 / $dbu)}]
    set openings {}
    if {[dict exists $pins $name]} {
      foreach shape [dict get $pins $name] {
        lassign $shape x0 y0 x1 y1
        lappend openings [list [expr {max($ox0, $x0 - $margin)}] [expr {max($oy0, $y0 - $margin)}] \
          [expr {min($ox1, $x1 + $margin)}] [expr {min($oy1, $y1 + $margin)}]]
      }
    }
    append section "    LAYER $name ;\n"
    foreach rect [cover_around $outline $openings] {
      append section [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect { expr {$value / 1000.0} }]]
    }
    lappend covered "$name [llength $openings]"
  }

  # Keep the bloated obstructions of the other layers
  set layer ""
  foreach line [split [string range $text [expr {$obstructions + 7}] $obstructions_end] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s+;} $line -> layer]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      set keep [expr {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING" ||
        [$tech_layer getRoutingLevel] > $top_level}]
    }
    if {$layer ne "" && $keep && [string trim $line] ne ""} { append section "$line\n" }
  }
  set out [open $views/$level.lef w]
  puts -nonewline $out "[string trimright $head "\n"]$section[string trimleft $tail "\n"]"
  close $out
  puts "flow: wrote $views/$level.lef, openings by layer: [join $covered {, }]"
}
