# Placement stage

source flow/lib/common.tcl
read_db $build/pdn.odb
read_constraints

# Buffer the signal ports, so that none meets logic directly; a level may leave its ports bare
if {![info exists port_buffers] || $port_buffers} {
  buffer_ports -inputs -outputs

  # Keep them through timing repair, which otherwise removes some as needless buffers
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} { $inst setDoNotTouch 1 }
  }
}

# Place once for the scan order
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the chains by location, then place again with their wires
source flow/lib/scan_stitch.tcl

# Connect the supplies of the scan output buffers, made after the power grid
global_connect
global_placement -timing_driven -incremental -density $place_density

# Repair slew, capacitance and fanout, scan_en's tree among them
estimate_parasitics -placement
repair_design

# Repair setup on ideal clocks and legalize, after any placement edits of the level's own
repair_timing -setup
if {[llength [info procs space_host_repeaters]]} { space_host_repeaters }
detailed_placement
check_placement
estimate_parasitics -placement

report_stage place
save_stage place
