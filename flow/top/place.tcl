# Top placement

set from_stage pdn
source [file dirname [info script]]/common.tcl
set reports $results/reports
file mkdir $reports

set ::env(SIGNOFF_MODE) shaped
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M7

# Tie the ports to their edges: the data flow west to east along the spine,
# the clocks and register port into the north channel, test into the south one
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}
set spine_range [format "%.3f-%.3f" [expr {$spine_bottom + 0.5}] [expr {$spine_top - 0.5}]]
set channel_range [format "%.3f-%.3f" [expr {$lane_width + 0.5}] [expr {$east_x - 0.5}]]
set_io_pin_constraint -region left:$spine_range -pin_names [ports_matching {west_*}]
set_io_pin_constraint -region right:$spine_range -pin_names [ports_matching {east_*}]
set_io_pin_constraint -region top:$channel_range \
  -pin_names [ports_matching {clk_core rst_n cfg_clk cfg_rst_n reg_* pwr_vdds_*}]
set_io_pin_constraint -region bottom:$channel_range \
  -pin_names [ports_matching {tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}]

# Place the cells once without the pins, then the pins where release 1.1
# has them, then the cells again
# The chip holds the block's pins, so they are repeated from release 1.1's
# layout rather than placed again. Placed with the pins from the start, the
# cells gathered at the spine's middle and the global route overflowed by
# 1,258 tracks. The spine's cells fill about 15% of it. At a target density
# of 0.6 the control logic packed at the channel's mouth and the trunk under
# the sign buffer, where M2 and M4 overflowed, so the target spreads them.
set place_density 0.35
global_placement -skip_io -density $place_density
proc pin_box {name layer x0 y0 x1 y1} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}
source [file dirname [info script]]/pins.tcl
global_placement -timing_driven -routability_driven -density $place_density

# Buffer every port that meets logic
# Each port that switches needs a buffer of its own. Clock ports, whose
# buffers the clock-tree stage places, and constant ports are left alone.
# The port nets are dont_touch, because timing repair otherwise hangs logic
# on them again ahead of the buffer.
set block [ord::get_db_block]
set port_buffer BUFx4_ASAP7_75t_L
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
proc is_buffer {pin} {
  string match {BUF*} [[[$pin getInst] getMaster] getName]
}
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in $clock_ports} continue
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

# Buffer long and heavy nets, then legalize
# Sign-off holds every net to the slew limit whatever the mode, so the test
# controls, which the shaped mode holds constant, are buffered too.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
read_sdc $::env(TOP_SDC)
detailed_placement
improve_placement

# Size and buffer the late paths, then legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_wns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_worst_slack -max -digits 1 > $reports/place_worst_slack.txt

write_db $results/place.odb
write_def $results/place.def
puts "place: done"
