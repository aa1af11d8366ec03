# Rev B copy with one clock buffer moved, for clock-compare-bad

read_db $::env(BAD_DATABASE)
set block [ord::get_db_block]

# Move the first trunk buffer of the clk tree one site east
set net [[$block findBTerm clk] getNet]
set buffer ""
foreach pin [$net getITerms] {
  if {![$pin isOutputSignal]} { set buffer [$pin getInst] }
}
if {$buffer eq ""} { error "no buffer on the clk port's net" }
lassign [$buffer getLocation] x y
set status [$buffer getPlacementStatus]
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
$buffer setPlacementStatus $status
puts "moved [$buffer getName] from $x $y one site east"
write_db $::env(BAD_OUT)
