# Lane placement

source [file dirname [info script]]/settings.tcl
set out $::env(LANE_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/pdn.odb
source [file dirname [info script]]/libraries.tcl
read_lane_constraints shaped
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# spread the cells, weighting late nets
global_placement -timing_driven -routability_driven -density $place_density

# buffer long and heavy nets, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# size and buffer the late paths, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

# report timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_wns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt
report_worst_slack -max -digits 1 > $reports/place_worst_slack.txt

write_db $out/place.odb
write_def $out/place.def
puts "place: done"
