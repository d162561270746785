# Grid-only static IR study of the top

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
read_lef $::env(LANE_LEF)
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

# Use the kit's sheet and cut resistances in ohms as sign-off takes them; the LEF has none, and
# M8 and M9 have no figure of their own, so they take M7's.
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
          V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }

# Drop the logic that the grid study does not place, and fill the rows as the spine's current sinks
foreach inst [$block getInsts] {
  if {![$inst isPlaced] && ![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}
filler_placement -prefix SINK_ {DECAPx10_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
add_global_connection -net VDD -inst_pattern {SINK_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {SINK_.*} -pin_pattern {^VSS$} -ground
global_connect

# Estimated power in watts at 1.475 GHz
set lane_macros_w [expr {8 * 5.0e-3 + 8 * 3.0e-3}]
set lane_logic_w [setting LANE_LOGIC_W 55.0e-3]
set sign_macro_w 2.5e-3
set top_logic_w [setting TOP_LOGIC_W 40.0e-3]
set channel_share 0.25
set scale [setting POWER_SCALE 1.0]
set supply 0.7

# Spread the top's logic power over the rows by area, the channels at a quarter of the spine's density
set lane_bands {}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] eq "ess_lane"} { lappend lane_bands [[$lane getBBox] yMin] [[$lane getBBox] yMax] }
}
set rows_area 0.0
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set y [lindex [$inst getLocation] 1]
  set weight [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  foreach {low high} $lane_bands {
    if {$y >= $low && $y < $high} { set weight [expr {$weight * $channel_share}]; break }
  }
  lappend sinks $inst $weight
  set rows_area [expr {$rows_area + $weight}]
}
set corner [sta::cmd_scene]
set total(VDD_S) 0.0
foreach {inst weight} $sinks {
  psm::set_inst_power $inst $corner [expr {$scale * $top_logic_w * $weight / $rows_area}]
}
set total(VDD) [expr {$scale * $top_logic_w}]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ess_lane { set watts [expr {$scale * ($lane_macros_w + $lane_logic_w)}]; set net VDD_S }
    fakeregfile_64x64 { set watts [expr {$scale * $sign_macro_w}]; set net VDD }
    default { continue }
  }
  psm::set_inst_power $inst $corner $watts
  set total($net) [expr {$total($net) + $watts}]
}
puts [format "power: VDD %.1f mW, VDD_S %.1f mW, %d sinks in the rows" [expr {$total(VDD) * 1e3}] [expr {$total(VDD_S) * 1e3}] [expr {[llength $sinks] / 2}]]

# Solve each net, fed at its bump pins
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}
set out $::env(IR_OUT)
file mkdir $out
set summary [open $out/summary.txt w]
foreach name {VDD VDD_S VSS} {
  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv -enable_em -em_outfile $out/$name.current.csv
  set reference [expr {$name eq "VSS" ? 0.0 : $supply}]
  set worst 0.0
  set where ""
  set stream [open $out/$name.voltage.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $reference)}]
    if {$drop > $worst} { set worst $drop; set where [lindex $fields 0] }
  }
  close $stream
  set line [format "%s worst drop %.2f mV (%.2f %%) at %s" $name [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $where]
  puts $line
  puts $summary $line
}
close $summary
