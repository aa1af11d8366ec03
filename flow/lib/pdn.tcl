# Power grid stage

source flow/lib/common.tcl
read_db $build/floorplan.odb
read_constraints

# Build the level's grid
source flow/$level/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
