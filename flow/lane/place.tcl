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

# buffer every port that meets logic
# Each port that switches needs a buffer of its own. buffer_ports leaves out
# the mode inputs, which the constraints hold by case analysis, so the ports
# are buffered here one by one. Clock and constant ports are left alone. The
# port nets are dont_touch, because timing repair otherwise hangs logic on
# them again ahead of the buffer.
set block [ord::get_db_block]
set clock_ports [lmap port [get_property [lindex [all_clocks] 0] sources] {get_full_name $port}]
proc is_buffer {pin} {
    string match {BUF*} [[[$pin getInst] getMaster] getName]
}
set buffered 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$net getSigType] in {POWER GROUND} || [$port getName] in $clock_ports} continue
    set pins [$net getITerms]
    if {![llength $pins]} continue
    if {[$port getIoType] eq "INPUT"} {
        set logic 0
        foreach pin $pins { if {![is_buffer $pin]} { set logic 1 } }
        if {$logic} {
            insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_net
            incr buffered
        }
    } else {
        set driver [lindex $pins 0]
        foreach pin $pins { if {[$pin isOutputSignal]} { set driver $pin } }
        if {[string match {TIE*} [[[$driver getInst] getMaster] getName]]} continue
        if {[llength $pins] > 1 || ![is_buffer $driver]} {
            insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$port getName]] -buffer_name port_buffer -net_name port_net
            incr buffered
        }
    }
    set_dont_touch [get_nets [[$port getNet] getName]]
}
puts "place: $buffered ports buffered"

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
