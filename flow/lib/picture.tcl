# Layout picture of a stage

source flow/lib/kit.tcl
set level $::env(LEVEL)
set build $::env(LEVEL_BUILD)
set stage $::env(STAGE)
source flow/$level/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macros { read_lef $lef_dir/$macro.lef }
read_def $build/$stage.def

# Show cells and macros without the supply straps
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 900 $build/$stage.png
puts "flow: wrote $build/$stage.png"
