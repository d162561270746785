# Top global routing

set from_stage cts
source [file dirname [info script]]/common.tcl
set reports $results/reports
file mkdir $reports

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shaped
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M7 -clock M5-M7

# Reserve capacity for pin access and detailed routing
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and report the use of each layer
tee -variable route_report [list global_route -allow_congestion -verbose]
set stream [open $reports/groute_layers.txt w]
puts $stream $route_report
close $stream
regexp -line {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $route_report -> \
  resource demand usage max_h max_v overflow
puts "groute: usage $usage%, overflow $overflow tracks"

# Time on the routes with the clock tree
proc report_stage {name} {
  upvar #0 reports reports
  estimate_parasitics -global_routing
  puts [format "groute: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/groute_${name}_setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/groute_${name}_hold.txt
}
report_stage routed

# Repair slew and load, then setup once, on the routes; legalize and reroute what moved
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental
check_placement -verbose

# Route again from the start. The incremental pass reroutes only the touched
# nets and their neighbours, and left 204 tracks of overflow where a full
# route of the same database leaves 32.
global_route -allow_congestion -congestion_report_file $reports/groute_congestion.rpt

# Repair setup once more on the full route, and reroute only what moved
# The full route differs from the one that the first repair timed, and a
# west port path it had left at +12.8 ps read -5.3 ps on it.
report_stage rerouted
global_route -start_incremental
repair_timing -setup
detailed_placement
global_route -end_incremental
check_placement -verbose

# Sum the tracks over capacity in every gcell of each layer
set grid [[ord::get_db_block] getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set overflow {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  set sum 0
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
      if {$excess > 0} { set sum [expr {$sum + $excess}] }
    }
  }
  dict set overflow $name [expr {round($sum)}]
}
puts "groute: repaired overflow [tcl::mathop::+ {*}[dict values $overflow]] tracks\
  ([join [lmap {name value} $overflow {string cat "$name $value"}] {, }])"
report_stage repaired

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_design_area
report_worst_slack -max -digits 1 > $reports/groute_worst_slack.txt

source [file dirname [info script]]/../gcells.tcl
write_gcell_usage $results/groute_gcells.txt {M2 M3 M4 M5 M6 M7}

write_db $results/groute.odb
write_def $results/groute.def
write_guides $results/groute.guide
puts "groute: done"
