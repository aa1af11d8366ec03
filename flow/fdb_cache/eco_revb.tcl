# fdb_cache rev B edits

# Take the hold buffers off the pipe request inputs
# Rev B leaves the cache 38% of the period behind its pipe pins, where rev A left 42%. In rev A's
# database every pipe request input reaches its input register through three or four hold
# buffers, 0.25 ns at the slow corner, and still had 47 ps of hold slack at the fast corner on
# extracted wires: the buffers were stacked on estimated wires ahead of routing. The buffers go
# here; the ECO stage then repairs hold again on extracted wires, on these nets alone, so each
# input keeps what the fast corner needs and no more.
set hold_buffers {}
set inputs 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || ![regexp {^pipe_req_(valid|vlan|da|sa|port)} [$port getName]]} continue
  incr inputs
  set net [$port getNet]
  while {1} {
    set sinks {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} { lappend sinks $pin }
    }
    if {[llength $sinks] != 1} break
    set inst [[lindex $sinks 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} break
    if {[string match HB* $master]} { lappend hold_buffers [$inst getName] }
    set next "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} { set next [$pin getNet] }
    }
    if {$next eq "NULL"} break
    set net $next
  }
}
if {!$inputs} { error "eco_revb: no pipe request inputs" }
puts "flow: revb: [llength $hold_buffers] hold buffers on $inputs pipe request inputs"

# Take the hold buffers off the pipe_rsp_ready paths that miss rev B's budget as well
# pipe_rsp_ready steers the result queue, so it reaches its flops through logic, where rev A's
# repair left a hold buffer after the input inverter and others ahead of the flops. Rev B gives
# the input 61%, which three of these paths miss with the buffers in (revb-r15).
set ready_ends 0
foreach path_end [find_timing_paths -path_delay max -from [get_ports pipe_rsp_ready] -slack_max 0 \
    -group_path_count 1000 -endpoint_path_count 1] {
  incr ready_ends
  foreach pin [[$path_end path] pins] {
    set cell [$pin instance]
    if {$cell eq "NULL"} continue
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $name in $hold_buffers} continue
    if {[regexp {^hold} $name] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend hold_buffers $name }
  }
}
puts "flow: revb: $ready_ends pipe_rsp_ready ends short of the budget, [llength $hold_buffers] hold buffers in all"

# Give the logic and flops on the pipe_rsp_ready paths within 10 ps of the budget the SLVT cell
# With the cache's SLVT clock tree, rsp_valid took its pipe_rsp_ready path through an inverter
# beside hold buffers that its fast-corner hold needs, and missed by 6.5 ps (fdb_cache-r24).
# Swapping the cells of the paths that missed left 1.6 ps. The SLVT twins have the same
# footprints and pins, so the wires stay.
set swapped 0
foreach path_end [find_timing_paths -path_delay max -from [get_ports pipe_rsp_ready] -slack_max 10 \
    -group_path_count 1000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set cell [$pin instance]
    if {$cell eq "NULL"} continue
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst getName] in $hold_buffers} continue
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem] && ![string match HB* $stem]} {
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
  }
}
puts "flow: revb: $swapped cells on those paths made SLVT"
remove_buffers {*}$hold_buffers
