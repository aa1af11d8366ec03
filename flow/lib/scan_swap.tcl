# Scan flop swap

# Replace each plain flop by its scan twin under the same name, with its enable on scan_en. The
# reset synchronizers use flops with a clear, which have no twin, so they stay out of scan.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx[123])(_ASAP7_75t_\w+)$} [$master getName] -> plain suffix]} continue
  set twin [$db findMaster "[dict get $scan_twins $plain]$suffix"]
  set name [$inst getName]
  set connections {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$pin getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "flow: swapped $swapped flops for scan flops"
