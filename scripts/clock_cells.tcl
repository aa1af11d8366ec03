# Clock tree and standard cells of one database

set database $::env(CLOCK_DATABASE)
set out $::env(CLOCK_OUT)
if {![file readable $database]} {
  puts "cells: ERROR: no database at $database"
  exit 2
}
read_db $database
set block [ord::get_db_block]
file mkdir [file dirname $out]
set file [open $out.part w]

# Write every standard cell: all but fill, decap, taps and macros
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  puts $file [list cell [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  incr cells
}

# Loads of a net as instance and pin names
proc loads {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} { lappend found "[[$pin getInst] getName]/[[$pin getMTerm] getName]" }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} { lappend found [$port getName] }
  }
  return [lsort $found]
}

# Walk each clock from its port: buffers, inverters and clock gates, each with its sinks
set seen {}
set roots {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  lappend roots [$port getName]
  puts $file [list clock [$port getName] port - - - [loads $net]]
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[$pin isOutputSignal] || [[$inst getMaster] isBlock]} continue
        set buffer [regexp {^(BUF|INV|CKINV|HB)} $master]
        set gate [expr {[string match ICG* $master] && [[$pin getMTerm] getName] eq "CLK"}]
        if {(!$buffer && !$gate) || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set sinks {}
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          lappend sinks {*}[loads [$output getNet]]
          lappend next [$output getNet]
        }
        puts $file [list clock [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] $sinks]
      }
    }
    set nets $next
  }
}
close $file
file rename -force $out.part $out
if {![llength $roots]} {
  puts "cells: ERROR: no clock port in $database"
  exit 2
}
puts "cells: $database: $cells standard cells, [dict size $seen] clock tree cells from [join $roots {, }], in $out"
