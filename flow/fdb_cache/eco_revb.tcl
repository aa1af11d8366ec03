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
remove_buffers {*}$hold_buffers
