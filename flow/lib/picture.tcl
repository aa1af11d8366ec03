# Layout picture of a stage

source flow/lib/kit.tcl
set level $::env(LEVEL)
set build $::env(LEVEL_BUILD)
set stage $::env(STAGE)
source flow/$level/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macros { read_lef [macro_lef $macro] }
read_def $build/$stage.def

# Show cells, macros and pins without the supply rails and straps over them
set hidden {}
foreach layer {M1 M2 M5 M6 M7} { lappend hidden -display_option [list Layers/$layer false] }
save_image -width 1000 {*}$hidden $build/$stage.full.png
puts "flow: wrote $build/$stage.full.png"
