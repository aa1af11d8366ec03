# fdb_top rev B edits

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]

# Host pins move to the middle third of the east edge, at the height of the strip
set east_y0 [expr {max($die_height / 3, $strip_y0 + 1)}]
set east_y1 [expr {min(2 * $die_height / 3, $strip_y1 - 1)}]
set host_pins {}
foreach port [$block getBTerms] {
  if {[string match host_* [$port getName]]} { lappend host_pins [$port getName] }
}
set host_pins [lsort -dictionary $host_pins]
set pitch [expr {($east_y1 - $east_y0) / [llength $host_pins]}]
set y $east_y0
foreach name $host_pins {
  set y [expr {$y + $pitch}]
  place_pin -pin_name $name -layer M4 -location [list $die_x1 [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]] \
    -pin_size [list 0.4 0.024] -force_to_die_boundary
}
puts "flow: eco: [llength $host_pins] host pins on the east edge between [format %.1f $east_y0] and [format %.1f $east_y1] um"

# Take out the west repeaters
# The buffer above home stays, so each net loses its three repeaters and gets three new ones
# toward the east edge, at the same spacing. The chain is followed from the pin, because the
# router numbers the names of inserted buffers.
set removed 0
foreach name $host_pins {
  set port_net [[$block findBTerm $name] getNet]
  set input [expr {[[$block findBTerm $name] getIoType] eq "INPUT"}]
  set net $port_net
  set repeaters {}
  set hub ""
  while {$hub eq ""} {
    set next ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] != $input} { set next [$pin getInst] }
    }
    if {$next eq ""} { error "eco: the chain of $name ends at [$net getName]" }
    if {[string match host_hub_* [$next getName]]} {
      set hub $next
    } elseif {[string match host_repeater_* [$next getName]]} {
      lappend repeaters $next
      set net [[$next findITerm [expr {$input ? "Y" : "A"}]] getNet]
    } else {
      error "eco: [$next getName] on the chain of $name"
    }
  }
  set hub_pin [$hub findITerm [expr {$input ? "A" : "Y"}]]
  foreach inst [concat $hub $repeaters] {
    $inst setDoNotTouch 0
    foreach pin [$inst getITerms] { if {[$pin getNet] ne "NULL"} { [$pin getNet] setDoNotTouch 0 } }
  }
  foreach repeater $repeaters {
    set nets [lmap pin [$repeater getITerms] { $pin getNet }]
    odb::dbInst_destroy $repeater
    foreach net $nets {
      if {$net eq "NULL" || $net eq $port_net || [llength [$net getBTerms]]} continue
      set others [lmap pin [$net getITerms] { expr {$pin eq $hub_pin ? [continue] : $pin} }]
      if {[llength $others] == 0} {
        foreach pin [$net getITerms] { $pin disconnect }
        odb::dbNet_destroy $net
      }
    }
    incr removed
  }
  $hub_pin connect $port_net
  set hub_of($name) $hub
}
puts "flow: eco: $removed west repeaters removed"

# Add the east repeaters, from the buffer above home outward
set hub_x1 0
foreach name $host_pins {
  lassign [$hub_of($name) getLocation] x y
  set hub_x1 [expr {max($hub_x1, $x / double($dbu))}]
}
set spacing [expr {($core_x1 - $hub_x1) / 4}]
set row_y [expr {($band_y0 + $band_y1) / 2}]
set added 0
foreach name $host_pins {
  set safe [string map {[ _ ] {}} $name]
  set buffer [get_cells [get_name [sta::find_instance [$hub_of($name) getName]]]]
  for {set stage 1} {$stage <= 3} {incr stage} {
    set x [expr {$hub_x1 + $stage * $spacing}]
    if {[[$block findBTerm $name] getIoType] eq "INPUT"} {
      set load [get_pins -of_objects $buffer -filter "direction == input"]
      set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [list $load] -location [list $x $row_y] \
        -buffer_name host_east_${stage}_$safe -net_name host_east_${stage}_$safe]
    } else {
      set driven [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
      set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [get_name $driven] -location [list $x $row_y] \
        -buffer_name host_east_${stage}_$safe -net_name host_east_${stage}_$safe]
    }
    incr added
  }
}
puts "flow: eco: $added east repeaters added"

# Repair what the move leaves late, by sizing and buffering
repair_timing -setup -skip_pin_swap -skip_gate_cloning
