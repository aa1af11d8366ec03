# Netlist of a stage for the equivalence check

set build $::env(LEVEL_BUILD)
set stage $::env(STAGE)
set netlist $::env(NETLIST)
read_db $build/$stage.odb
set block [ord::get_db_block]

# Drop the fill, tap and decap cells, which have no function
set dropped 0
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}

# Take off the output ports that the RTL ties and the flow drives differently, such as the scan
# outputs. Their nets stay, so the logic behind them is still written.
set removed {}
foreach port [$block getBTerms] {
  if {[regexp $::env(REMOVED_PORTS) [$port getName]]} { lappend removed $port }
}
foreach port $removed { odb::dbBTerm_destroy $port }

write_verilog $netlist
puts "flow: wrote $netlist from $stage.odb, without $dropped physical cells and [llength $removed] ports"
