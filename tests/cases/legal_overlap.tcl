# Cache copy with one standard cell moved onto its neighbour, for check-legal-bad

read_db build/fdb_cache/finish.odb
set block [ord::get_db_block]

# Move the first flop onto the first inverter
set flop ""
set inverter ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$flop eq "" && [string match SDFH* $master]} { set flop $inst }
  if {$inverter eq "" && [string match INVx1_* $master]} { set inverter $inst }
}
$flop setLocation {*}[$inverter getLocation]
puts "moved [$flop getName] onto [$inverter getName]"
write_db build/legal/overlap.odb
