# Floorplan stage

source flow/lib/common.tcl

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macros { read_lef [macro_lef $macro] }
read_verilog $build/synth.v
link_design $level
read_constraints

# Size the core for the target utilization, unless the level fixes its die height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.270
set site_width 0.054
set core_width [expr {$die_width - 2 * $core_margin}]
if {![info exists die_height]} {
  set core_height [expr {($cell_area * $area_growth + $macro_area) / $utilization / $core_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin}]
}
puts [format "flow: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place macros and pins as the level plans them
source flow/$level/floorplan.tcl

# Insert taps, leaving the macro halos empty
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap flops for scan flops
source flow/lib/scan_swap.tcl

report_stage floorplan
save_stage floorplan
