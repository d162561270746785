# Lane power grid

source [file dirname [info script]]/settings.tcl
set out $::env(LANE_DIR)
read_db $out/floorplan.odb

# connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# build the grid
source [file dirname [info script]]/grid.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
puts "pdn: done"
