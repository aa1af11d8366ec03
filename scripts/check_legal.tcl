# Placement legality of the finished levels, without placement regions
#
# Run by make check-legal through the router, one level per session (CHECK_LEVEL), on the
# level's finish.odb or on CHECK_DATABASE. OpenROAD's
# check_placement stops with a vector range error on a database that holds placement regions,
# as the top's clock trunk and host repeater regions are. The regions only steer placement, so
# they are dropped from the copy in memory before the check.

set level $::env(CHECK_LEVEL)
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "build/$level/finish.odb"}]
if {![file exists $database]} {
  puts "FAIL: $level has no finished database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Drop the regions, keeping every instance where it stands
set regions [llength [$block getRegions]]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Check every instance
if {[catch {check_placement -verbose} message]} {
  puts "FAIL: $level placement is not legal ($message), $regions regions dropped"
  exit 1
}
puts "pass: $level placement is legal, [llength [$block getInsts]] instances, $regions regions dropped"
