# Rev B copy with more of the top's cells moved than 3% allows, for clock-compare-bad

read_db $::env(BAD_DATABASE)
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]

# Move every 25th standard cell outside the clock tree one row up
# With the 536 host chain cells of the ECO this makes about 4.4% of the top's cells.
set index 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set clock 0
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {$clock || [incr index] % 25} continue
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + $row_height}]
  incr moved
}
puts "moved $moved of $index standard cells outside the clock tree one row up"
write_db $::env(BAD_OUT)
