# Lane abstract and timing view for the top

source [file dirname [info script]]/settings.tcl
set out $::env(LANE_DIR)
read_db $out/$::env(VIEWS_STAGE).odb
source [file dirname [info script]]/libraries.tcl

# Read the constraints without their input drivers, which the model would
# otherwise count into every arc from a port once more at the top.
rename set_driving_cell lane_set_driving_cell
proc set_driving_cell {args} {}
read_lane_constraints shaped
rename set_driving_cell {}
rename lane_set_driving_cell set_driving_cell

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $out/ess_lane.lef
write_timing_model -library_name ess_lane_ss -cell_name ess_lane $out/ess_lane.lib
puts "views: $out/ess_lane.lef and $out/ess_lane.lib from $::env(VIEWS_STAGE)"
