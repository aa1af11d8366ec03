# Finishing stage

source flow/lib/common.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Fill the rows and join every new cell to the supplies
filler_placement $fill_cells
global_connect
check_placement

# Time on extracted wires
extract_wires finish
read_constraints

write_verilog $build/finish.v
report_stage finish
save_stage finish
