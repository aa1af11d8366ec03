# Synthesis of one level

set level $env(LEVEL)
set out $env(LEVEL_BUILD)
source flow/lib/kit.tcl
source flow/$level/setup.tcl
set_thread_count $env(THREADS)

# Read the slow corner, macros last because the first library sets the units
set slow_synthesis {}
foreach {tag vt} $vt_names {
  if {$tag in $synthesis_vt} { lappend slow_synthesis {*}[kit_libs SS $vt] }
}
read_liberty -dont_use $dont_use {*}$slow_synthesis
foreach macro $macros { read_liberty [macro_liberty $macro slow] }
read_lef $tech_lef {*}$cell_lefs
foreach macro $macros { read_lef [macro_lef $macro] }

# Keep registers by name and stored polarity so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# Read the sources, with the hardened partitions that a level names kept as black boxes
set boxes {}
if {[info exists black_boxes]} {
  foreach module $black_boxes { lappend boxes -blackbox $module }
}
read_rtl -top $level {*}$boxes {*}$env(RTL_FILES)
link_design

# Keep the instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: keeping [llength $gates] clock gates"
if {[llength $gates]} { set_dont_touch $gates }

# Constrain in functional mode
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Build the netlist
synthesize -stages $out/stages
report_results
report_results > $out/synth.rpt
report_cell_usage -flat >> $out/synth.rpt
report_checks -path_count 20 > $out/synth.paths.rpt
write_netlist $out/synth.v
