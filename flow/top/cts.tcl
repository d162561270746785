# Top clock tree

set from_stage place
set top_corners {ss ff}
source [file dirname [info script]]/common.tcl
set reports $results/reports
file mkdir $reports

source [file dirname [info script]]/timing.tcl
read_top_constraints shaped
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
# Trunks route on M5 to M7, where M5 has 19 ohm/um and M6 and M7 12.
set_routing_layers -signal M2-M7 -clock M5-M7

set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer BUFx16f_ASAP7_75t_L
set fast_buffer BUFx16f_ASAP7_75t_SL
set lane_buffer BUFx12_ASAP7_75t_L
set balance_buffer BUFx4_ASAP7_75t_L
set block [ord::get_db_block]

proc driven_net {instance pin} {
  return [[[[ord::get_db_block] findInst $instance] findITerm $pin] getNet]
}
proc location_of {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# find the clock nets behind the test muxes, and tck ahead of them
set core_mux [$block findInst u_clk_core_mux.u_select]
set core_net [driven_net u_clk_core_mux.u_select Y]
set cfg_net [driven_net u_cfg_clk_mux.u_select Y]
set tck_net [[$block findBTerm tck] getNet]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set centre_x [expr {$die_width / 2}]

# insert buffers evenly on the way from a driver's place to some loads, the last beside the loads
proc repeat_wire {pins from to count name} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set loads $pins
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / ($count + 1)}]
    set buffer [insert_buffer -buffer_cell $::fast_buffer -load_pins $loads -buffer_name $name -net_name ${name}_net \
      -location [list [expr {$to_x + $share * ($from_x - $to_x)}] [expr {$to_y + $share * ($from_y - $to_y)}]]]
    set loads [get_pins [get_full_name $buffer]/A]
  }
}

# put the clock mux at the die centre, where the trees start
# clk_core and tck enter at the north and south ends of the channel, so each
# runs half the die's height to the mux, and the test modes' insertion stays
# as short as the functional one.
set mux_x $centre_x
set mux_y [expr {$spine_middle + 3.0}]
$core_mux setLocation [dbu $mux_x] [dbu $mux_y]
replace_cell $core_mux AO22x2_ASAP7_75t_SL

# buffer clk_core down the channel to the mux
set clock_x [ord::dbu_to_microns [[[$block findBTerm clk_core] getBBox] xMin]]
insert_buffer -buffer_cell $fast_buffer -net [[$block findBTerm clk_core] getNet] \
  -location [list $clock_x [expr {$die_height - 2.0}]] -buffer_name clkbuf_port -net_name clknet_port
repeat_wire [get_pins u_clk_core_mux.u_select/A1] [list $clock_x [expr {$die_height - 2.0}]] [list $mux_x $mux_y] 2 clkbuf_core
detailed_placement

# buffer tck from the south channel to both muxes
set tck_x [ord::dbu_to_microns [[[$block findBTerm tck] getBBox] xMin]]
set tck_head [insert_buffer -buffer_cell $fast_buffer -load_pins [get_pins {u_clk_core_mux.u_select/B1 u_cfg_clk_mux.u_select/B1}] \
  -location [list $tck_x 2.0] -buffer_name clkbuf_tck -net_name clknet_tck]
lassign [location_of [$block findInst u_cfg_clk_mux.u_select]] cfg_mux_x cfg_mux_y
repeat_wire [get_pins u_cfg_clk_mux.u_select/B1] [list $tck_x 2.0] [list $cfg_mux_x $cfg_mux_y] 1 clkbuf_tck_cfg
repeat_wire [get_pins u_clk_core_mux.u_select/B1] [list $tck_x 2.0] [list $mux_x $mux_y] 2 clkbuf_tck_core

# find the registers at the ports
proc registers_at {pins} {
  set found {}
  foreach pin $pins {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] eq $::core_net} { lappend found [$inst getName] }
  }
  lsort -unique $found
}
# The port registers sit on a tree of their own that joins the spine's delay
# chain where they land nearest the mean register arrival, within the port
# budgets' window. The east outputs count from that mean too.
set port_cells [registers_at [concat \
    [get_fanout -from [get_ports {west_* scan_in*}] -endpoints_only] \
    [get_fanout -from [get_ports {rst_n pwr_vdds_good}] -endpoints_only -levels 2] \
    [get_fanin -to [get_ports {east_data* east_valid east_frame pwr_vdds_en scan_out*}] -startpoints_only]]]

# list the loads of a gate's clock output
proc gated_loads {gate} {
  set loads {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isOutputSignal]} { lappend loads $load }
  }
  return $loads
}
proc drives_lane {gate} {
  foreach load [gated_loads $gate] {
    if {[[[$load getInst] getMaster] getName] eq "ess_lane"} { return 1 }
  }
  return 0
}

# sort the core clock's loads
# A gate whose output reaches a lane is a lane gate; the others gate spine
# branches and are sinks of the spine's tree.
set gates {}
set spine_gates {}
set tables {}
set port_pins {}
set spine_loads {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set pin [$inst getName]/[[$iterm getMTerm] getName]
  if {[string match ICG* [[$inst getMaster] getName]] && [drives_lane $inst]} {
    lappend gates $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend spine_gates $inst
    lappend spine_loads $pin
  } elseif {[[$inst getMaster] isBlock]} {
    lappend tables $iterm
  } elseif {[$inst getName] in $port_cells} {
    lassign [$inst getLocation] x y
    if {[string match u_datapath.u_west_port.* [$inst getName]]} {
      set side west
    } elseif {[string match u_datapath.u_east_port.* [$inst getName]]} {
      set side east
    } else {
      set side [expr {$x < [dbu $centre_x] ? "west" : "east"}]
    }
    dict lappend port_pins $side $pin
  } else {
    lappend spine_loads $pin
  }
}

# stand each spine gate beside the registers that it clocks
# The tables behind a gate come off its net until its branch stands, as
# those on the core net do.
set gated_nets {}
set table_net {}
foreach gate $spine_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [gated_loads $gate] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend tables $load
      dict set table_net $load $gated
      continue
    }
    lassign [[$load getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  replace_cell $gate ICGx4_ASAP7_75t_SL
  lappend gated_nets [$gated getName]
  puts [format "cts: gate %s beside its %d registers at (%.1f, %.1f)" [$gate getName] $count \
    [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}
detailed_placement

puts "cts: [llength [dict get $port_pins west]] west and [llength [dict get $port_pins east]] east port registers,\
  [llength $spine_loads] spine registers and gates, [llength $gates] lane clock gates, [llength $spine_gates] spine gates,\
  [llength $tables] sign tables"

# take the lane gates and the tables off the core net until the register tree stands
foreach iterm [concat $gates $tables] { $iterm disconnect }

# give the spine and the port registers heads of their own at the die's centre
# The heads are cut from the core net while the trees are built.
proc branch_head {pins name} {
  set head [insert_buffer -buffer_cell $::root_buffer -load_pins [get_pins $pins] \
    -location [list $::centre_x [expr {$::spine_middle - 1.0}]] -buffer_name $name -net_name ${name}_net]
  set inst [[ord::get_db_block] findInst [get_full_name $head]]
  [$inst findITerm A] disconnect
  return $inst
}
set spine_head [branch_head $spine_loads clkbuf_spine]
# The port registers lie at both ends of the spine, 500 um apart, so each
# half has a tree of its own; one tree over both left 25 west registers
# 35 ps ahead of the mean. The west and east port units' registers go to
# their own half wherever the placer put them, since seven west registers
# placed past the middle missed the window by 8.6 ps on the east tree.
set port_heads {}
foreach side {west east} {
  dict set port_heads $side [branch_head [dict get $port_pins $side] clkbuf_ports_$side]
}
set spine_net [[$spine_head findITerm Y] getNet]
set port_nets [lmap head [dict values $port_heads] { [[$head findITerm Y] getNet] getName }]

# give the TAP's registers a head of their own beside them
# In the test modes every other register takes tck through a clock mux and
# a whole tree, so the TAP's branch is delayed after the tree stands.
set tap_pins {}
set tap_x 0
set tap_y 0
foreach iterm [$tck_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq [get_full_name $tck_head]} continue
  lappend tap_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [[$iterm getInst] getLocation] x y
  set tap_x [expr {$tap_x + $x}]
  set tap_y [expr {$tap_y + $y}]
}
set tap_location [list [microns [expr {$tap_x / [llength $tap_pins]}]] [microns [expr {$tap_y / [llength $tap_pins]}]]]
set tap_head [insert_buffer -buffer_cell $root_buffer -load_pins [get_pins $tap_pins] -location $tap_location \
  -buffer_name clkbuf_tap -net_name clknet_tap]
set tap_head [$block findInst [get_full_name $tap_head]]
set tap_net [[$tap_head findITerm Y] getNet]
puts "cts: [llength $tap_pins] TAP registers at ([format %.1f [lindex $tap_location 0]], [format %.1f [lindex $tap_location 1]])"

# move each lane gate beside its lane's clock pin
set gate_of {}
foreach iterm $gates {
  set inst [$iterm getInst]
  set gated [[$inst findITerm GCLK] getNet]
  foreach load [$gated getITerms] {
    if {[[$load getInst] getName] ne [$inst getName]} { lassign [$load getAvgXY] found pin_x pin_y }
  }
  set gate_y [expr {$pin_y > [dbu $spine_middle] ? $pin_y - [dbu 1.0] : $pin_y + [dbu 0.5]}]
  $inst setLocation $pin_x $gate_y
  replace_cell $inst ICGx1_ASAP7_75t_SL
  set side [expr {$pin_x < [dbu $centre_x] ? "west" : "east"}]
  dict lappend gate_of $side [$inst getName]/CLK
  dict set gate_x $side [ord::dbu_to_microns $pin_x]
}

# drive the lane gates from the centre on SLVT buffers, a pair of gates at each end of the spine
# The west pair stands 220 um from the centre, so its trunk has two
# repeaters on the way, and the east pair waits on small buffers for it.
set gate_net [odb::dbNet_create $block clknet_lanes]
foreach iterm $gates { $iterm connect $gate_net }
set lane_head [odb::dbInst_create $block [[ord::get_db] findMaster $fast_buffer] clkbuf_lanes]
$lane_head setLocation [dbu $centre_x] [dbu $spine_middle]
$lane_head setPlacementStatus PLACED
[$lane_head findITerm Y] connect $gate_net
set west_x [dict get $gate_x west]
set split [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins [dict get $gate_of west]] \
  -location [list $west_x $spine_middle] -buffer_name clkbuf_lanes_west -net_name clknet_lanes_west]
repeat_wire [get_pins [get_full_name $split]/A] [list $centre_x $spine_middle] [list $west_x $spine_middle] 2 clkbuf_lanes_west
set east_split [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins [dict get $gate_of east]] \
  -location [list [dict get $gate_x east] $spine_middle] -buffer_name clkbuf_lanes_east -net_name clknet_lanes_east]

# build the register trees
clock_tree_synthesis -clk_nets [concat [lmap net [list $spine_net $cfg_net $tap_net] { $net getName }] $port_nets $gated_nets] \
  -buf_list $tree_buffers -root_buf $root_buffer \
  -sink_clustering_size 24 -sink_clustering_max_diameter 20 -max_skew 30 -max_slew 80

# drive the heads from the mux on M5 to M7
set trunk_head [odb::dbInst_create $block [[ord::get_db] findMaster $fast_buffer] clkbuf_trunk]
$trunk_head setLocation [dbu [expr {$mux_x - 2.0}]] [dbu [expr {$mux_y + 1.0}]]
$trunk_head setPlacementStatus PLACED
[$trunk_head findITerm A] connect $core_net
set trunk_net [odb::dbNet_create $block clknet_trunk]
[$trunk_head findITerm Y] connect $trunk_net
set heads [concat [list $lane_head $spine_head] [dict values $port_heads]]
foreach head $heads { [$head findITerm A] connect $trunk_net }
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_trunk* [$inst getName]]} { lappend trunk_nets [[[$inst findITerm Y] getNet] getName] }
}
set_net_routing -layers M5-M7 [get_nets $trunk_nets]
detailed_placement

# clock each table from the net above its nearest leaf buffer
# A table behind a gate takes a leaf of the gate's branch, or the gate's own
# net where the branch has no leaf buffer.
proc leaves_of {net} {
  set leaves {}
  set name [$net getName]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [string range [$inst getName] end-[string length $name] end] eq "_$name"} {
      lappend leaves $inst
    }
  }
  return $leaves
}
foreach iterm $tables {
  set table [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found x y
  set home [expr {[dict exists $table_net $iterm] ? [dict get $table_net $iterm] : $spine_net}]
  set leaves [leaves_of $home]
  if {![llength $leaves]} {
    $iterm connect $home
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [get_pins [$table getName]/$pin_name]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_table -net_name clknet_table
    continue
  }
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm A] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [get_pins [$table getName]/$pin_name]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_table -net_name clknet_table
}
detailed_placement

# read the lanes' own insertion from their view
# It is the mean of the earliest and latest register arrival inside a lane,
# at the view's smallest clock slew.
proc view_insertion {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set insertion {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path;\s*cell_rise\(\w*\)\s*\{\s*values\("([-0-9.e]+)}]
    if {[regexp -- $pattern $text -> first]} { lappend insertion $first }
  }
  if {[llength $insertion] != 2} { error "cts: no clock tree path in $path" }
  set mean [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
  if {$mean <= 0} { error "cts: $path has an ideal clock; write it from the lane's clock tree" }
  puts [format "cts: lane insertion %.1f ps from %s (%.1f to %.1f)" $mean [file tail $path] {*}$insertion]
  return $mean
}
set lane_insertion [dict create ss [view_insertion $::env(LANE_LIB)] \
  ff [view_insertion [expr {[info exists ::env(LANE_LIB_FF)] ? $::env(LANE_LIB_FF) : $::env(LANE_LIB)}]]]

# time the ports against the tree
set ::clock_tree_built 1
read_top_constraints shaped

# average the arrival at a list of pins, early and late
proc mean_arrival {pins corner {clock clk_core}} {
  set head "($clock ^) r "
  set sum 0.0
  set count 0
  set ::spread {}
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      set sum [expr {$sum + ($early + $late) / 2}]
      lappend ::spread [expr {($early + $late) / 2}]
      incr count
    }
  }
  expr {$count ? $sum / $count : "nan"}
}
proc spread {} { format "%.1f to %.1f" [tcl::mathfunc::min {*}$::spread] [tcl::mathfunc::max {*}$::spread] }
# The database escapes the brackets in names, the timer does not.
set branch_of {}
foreach cell $port_cells { dict set branch_of [string map {\\ {}} $cell] ports }
proc spine_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [dict exists $::branch_of [get_full_name $cell]]} continue
    lappend pins $pin
  }
  return $pins
}
proc lane_pins {} { get_pins u_lane*/clk_core }

# list the register clock pins below a clock net, through buffers and gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
set gate_sinks {}
foreach gate $spine_gates {
  dict set gate_sinks [$gate getName] [get_pins [tree_sinks [[$gate findITerm GCLK] getNet]]]
}
proc ungated_pins {} {
  set gated {}
  dict for {gate pins} $::gate_sinks {
    foreach pin $pins { dict set gated [get_full_name $pin] 1 }
  }
  lmap pin [spine_pins] { if {[dict exists $gated [get_full_name $pin]]} continue; set pin }
}

# report each gated branch against the ungated spine registers
proc gate_figures {name} {
  set ungated [ungated_pins]
  foreach corner {ss ff} {
    set reference [mean_arrival $ungated $corner]
    set reference_spread [spread]
    foreach gate $::spine_gates {
      lassign [location_of $gate] x y
      set mean [mean_arrival [dict get $::gate_sinks [$gate getName]] $corner]
      puts [format "cts: %s %s gate %s at (%.1f, %.1f), %d registers at %.1f ps (%s), %+.1f ps from the ungated spine's %.1f ps (%s)" \
        $name $corner [$gate getName] $x $y [llength [dict get $::gate_sinks [$gate getName]]] $mean [spread] \
        [expr {$mean - $reference}] $reference $reference_spread]
    }
  }
}

# report where each branch lands, the lanes at their registers
proc clock_figures {name} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    set spine [mean_arrival [spine_pins] $corner]
    set spine_spread [spread]
    set ports [mean_arrival [get_pins [lmap cell $::port_cells { string cat $cell /CLK }]] $corner]
    set port_spread [spread]
    set lanes [mean_arrival [lane_pins] $corner]
    set insertion [dict get $::lane_insertion $corner]
    set lane_registers [expr {$lanes + $insertion}]
    puts [format "cts: %s %s spine %.1f ps (%s), port registers %.1f ps (%s), lane pins %.1f ps, lane registers %.1f ps" \
      $name $corner $spine $spine_spread $ports $port_spread $lanes $lane_registers]
    foreach pin [lane_pins] {
      puts -nonewline [format " %s %.1f" [get_full_name $pin] [mean_arrival [list $pin] $corner]]
    }
    puts ""
    with_output_to_variable skew_text { report_clock_skew -scenes $corner -digits 1 }
    set stream [open $::reports/cts_${name}_clock_$corner.txt w]
    puts $stream $skew_text
    puts $stream [format "spine %.1f ports %.1f lane_pins %.1f lane_insertion %.1f" $spine $ports $lanes $insertion]
    close $stream
  }
}

# hang each spine gate where its branch lands nearest the ungated registers
# The gate's delay and its branch's tree put its registers behind the
# spine's leaves, so the gate takes its clock from the level of the spine's
# tree above it whose arrival brings its registers' mean nearest the others'.
estimate_parasitics -placement
set ungated [ungated_pins]
foreach gate $spine_gates {
  set reference [mean_arrival $ungated ss]
  set clock_pin [$gate findITerm CLK]
  set candidates {}
  set net [$clock_pin getNet]
  while {1} {
    lappend candidates $net
    set driver [net_driver $net]
    if {$driver eq "" || $driver eq $spine_head || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  set best ""
  foreach net $candidates {
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set offset [expr {[mean_arrival [dict get $gate_sinks [$gate getName]] ss] - $reference}]
    if {$best eq "" || abs($offset) < abs($best_offset)} {
      set best $net
      set best_offset $offset
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  puts [format "cts: gate %s on %s, %d levels tried, its registers %+.1f ps from the ungated ones at SS" \
    [$gate getName] [$best getName] [llength $candidates] $best_offset]
}
detailed_placement

clock_figures built
gate_figures built

# balance the west lanes against the east ones, then the spine against the lane registers, at SS
# The lanes' own insertion puts their registers after the spine's, so LVT
# clock buffers, which scale with the corner as the lane's tree does, go
# ahead of the spine's root until the spine no longer leads.
proc lane_gap {} {
  estimate_parasitics -placement
  set west [mean_arrival [get_pins {u_lane0/clk_core u_lane2/clk_core}] ss]
  set east [mean_arrival [get_pins {u_lane1/clk_core u_lane3/clk_core}] ss]
  expr {$west - $east}
}
set added 0
for {set round 0} {$round < 6 && [set gap [lane_gap]] > 8} {incr round} {
  puts [format "cts: west lanes trail the east ones by %.1f ps" $gap]
  set east_split [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins [get_full_name $east_split]/A] \
    -location [list [expr {$centre_x + 2 + 1.5 * $added}] [expr {$spine_middle - 2.0}]] \
    -buffer_name clkbuf_lanes_east -net_name clknet_lanes_east]
  incr added
  detailed_placement
}
puts [format "cts: %d buffers on the east lanes' branch, west lanes trail by %.1f ps" $added [lane_gap]]

set chain [list [[$spine_head findITerm A] getNet]]
for {set round 0} {$round < 24} {incr round} {
  estimate_parasitics -placement
  set gap [expr {[mean_arrival [lane_pins] ss] + [dict get $lane_insertion ss] - [mean_arrival [spine_pins] ss]}]
  puts [format "cts: lane registers minus spine %.1f ps" $gap]
  if {$gap < 10} break
  # Each new buffer goes in front of the last, so the chain runs west in a row.
  set delay [insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$spine_head getName]/A] \
    -location [list [expr {$centre_x - 2 - 1.5 * $round}] [expr {$spine_middle + 1.0}]] -buffer_name clkbal -net_name clknet_bal]
  lappend chain [[[$block findInst [get_full_name $delay]] findITerm Y] getNet]
  detailed_placement
}
puts "cts: [expr {[llength $chain] - 1}] balance buffers ahead of the spine"

# hang each half's port tree on the chain where it lands nearest the mean
# The spine stays where it is, so its mean is read once. Each half is hung
# twice, since the mean moves with the other half.
set fixed {}
foreach corner {ss ff} {
  estimate_parasitics -placement
  dict set fixed $corner [list [mean_arrival [spine_pins] $corner] [llength [spine_pins]]]
}
proc port_offset {side} {
  estimate_parasitics -placement
  set worst 0
  foreach corner {ss ff} {
    lassign [dict get $::fixed $corner] sum count
    set sum [expr {$sum * $count}]
    foreach half {west east} {
      set pins [dict get $::port_pins $half]
      set means($half) [mean_arrival [get_pins $pins] $corner]
      set sum [expr {$sum + $means($half) * [llength $pins]}]
      incr count [llength $pins]
    }
    set mean [expr {$sum / $count}]
    puts [format "cts:   %s west %.1f, east %.1f, mean %.1f ps" $corner $means(west) $means(east) $mean]
    set worst [expr {max($worst, abs($means($side) - $mean))}]
  }
  return $worst
}
foreach side {west east west east} {
  set port_input [[dict get $port_heads $side] findITerm A]
  set best ""
  foreach net [lreverse $chain] {
    $port_input disconnect
    $port_input connect $net
    set offset [port_offset $side]
    if {$best eq "" || $offset < $best_offset} { set best $net; set best_offset $offset }
  }
  $port_input disconnect
  $port_input connect $best
  puts [format "cts: %s port registers on %s, %.1f ps from the mean at worst" $side [$best getName] $best_offset]
}
detailed_placement

# delay a half that still leads the mean from the chain's last tap
proc port_lead {side} {
  estimate_parasitics -placement
  lassign [dict get $::fixed ss] sum count
  set sum [expr {$sum * $count}]
  foreach half {west east} {
    set pins [dict get $::port_pins $half]
    set means($half) [mean_arrival [get_pins $pins] ss]
    set sum [expr {$sum + $means($half) * [llength $pins]}]
    incr count [llength $pins]
  }
  expr {$sum / $count - $means($side)}
}
# Routed and extracted, the west half trailed the mean by 4 ps more than
# here, and by 31.5 ps (36.1 at worst, against a window of 33.9 ps) when it
# was aimed 15 ps behind, so it is aimed at the mean itself.
set port_aim {west 0 east 8}
foreach side {west east} {
  set head [dict get $port_heads $side]
  lassign [$head getLocation] head_x head_y
  for {set delays 0} {$delays < 16 && [port_lead $side] > [dict get $port_aim $side]} {incr delays} {
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$head getName]/A] \
      -location [list [expr {[microns $head_x] + 1.5 * ($delays + 1)}] [expr {[microns $head_y] - 1.0}]] \
      -buffer_name clkdly_ports_$side -net_name clknet_dly_ports_$side
    detailed_placement
  }
  puts [format "cts: %d delay cells ahead of the %s port registers, %.1f ps ahead of the mean at SS" $delays $side [port_lead $side]]
}
# delay the cfg_clk tree to the spine's insertion from tck
# In the test modes tck drives both trees, and scan and capture paths cross
# between them, so their registers are matched at SS in the shift mode. In
# the functional modes the trees are unrelated.
set spine_list [spine_pins]
set cfg_list {}
foreach pin [all_registers -clock cfg_clk -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} { lappend cfg_list $pin }
}
proc cfg_gap {} {
  read_top_constraints shift
  estimate_parasitics -placement
  set gap [expr {[mean_arrival $::spine_list ss tck] - [mean_arrival $::cfg_list ss tck]}]
  read_top_constraints shaped
  return $gap
}
set cfg_root ""
foreach iterm [$cfg_net getITerms] {
  if {[$iterm isInputSignal]} { set cfg_root [[$iterm getInst] getName] }
}
set cfg_delays 0
# LVT buffers scale with the corner as the spine's do; delay cells balanced at
# SS left the cfg_clk registers 100 ps early at FF.
foreach {cell step} {BUFx4_ASAP7_75t_L 12} {
  for {set round 0} {$round < 48} {incr round} {
    set gap [cfg_gap]
    puts [format "cts: cfg_clk registers lead the spine by %.1f ps in the shift mode" $gap]
    if {$gap < $step} break
    insert_buffer -buffer_cell $cell -load_pins [get_pins $cfg_root/A] \
      -location [list [expr {$cfg_mux_x - 2 - 1.2 * ($cfg_delays % 16)}] [expr {$cfg_mux_y - 2.0 - 0.3 * ($cfg_delays / 16)}]] \
      -buffer_name clkdly_cfg -net_name clknet_dly_cfg
    incr cfg_delays
    detailed_placement
  }
}
puts "cts: $cfg_delays delay cells ahead of the cfg_clk tree"

# delay the TAP's branch towards the test modes' mean
# Sign-off holds the TAP's port registers within 5% of the tck period (500 ps)
# of the mean register arrival in the test modes, where the spine, the lanes
# and the cfg_clk registers all sit after the clock muxes. The branch is
# brought to 250 ps ahead of the spine at SS, which leaves room at FF.
set tap_list [get_pins $tap_pins]
proc tap_gap {corner} {
  read_top_constraints shift
  estimate_parasitics -placement
  set gap [expr {[mean_arrival $::spine_list $corner tck] - [mean_arrival $::tap_list $corner tck]}]
  read_top_constraints shaped
  return $gap
}
set tap_delays 0
for {set round 0} {$round < 48} {incr round} {
  set gap [tap_gap ss]
  puts [format "cts: TAP registers lead the spine by %.1f ps in the shift mode at SS" $gap]
  if {$gap < 250} break
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$tap_head getName]/A] \
    -location [list [expr {[lindex $tap_location 0] + 1.2 * ($tap_delays % 16)}] [expr {[lindex $tap_location 1] + 0.3 * ($tap_delays / 16)}]] \
    -buffer_name clkdly_tap -net_name clknet_dly_tap
  incr tap_delays
  detailed_placement
}
puts [format "cts: %d delay cells ahead of the TAP's tree, TAP registers lead the spine by %.1f ps at SS and %.1f ps at FF" \
  $tap_delays [tap_gap ss] [tap_gap ff]]

read_top_constraints shaped
clock_figures balanced
gate_figures balanced

# report timing in one mode
proc timing_figures {name} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    puts [format "cts: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner]]
  }
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::reports/cts_${name}_setup.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $::reports/cts_${name}_hold.txt
}
timing_figures built
report_checks -path_delay max -to [get_ports {east_data* east_valid east_frame}] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_east_output.txt

write_db $results/cts_built.odb
if {[info exists ::env(CTS_STOP)]} { exit }

# repair setup at the slow corner and hold at both, shaped mode
repair_timing -setup
detailed_placement
repair_timing -hold -hold_margin 5
detailed_placement

# pad test-mode hold ahead of the scan muxes
set padded [pad_test_hold {shift capture} 5 6]
puts "cts: $padded test-mode hold pads"
check_placement -verbose

# count the hold cells
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] || [string match scan_hold* [$inst getName]]} { incr hold_cells }
}
puts "cts: $hold_cells hold cells"

# report every mode, the shaped mode last
clock_figures repaired
gate_figures repaired
foreach mode {bypass shift capture shaped} {
  read_top_constraints $mode
  timing_figures ${mode}_repaired
}
report_checks -path_delay max -to [get_ports {east_data* east_valid east_frame}] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_east_output.txt
set east_path [lindex [find_timing_paths -path_delay max -scenes ss -to [get_ports {east_data* east_valid east_frame}]] 0]
puts [format "cts: east outputs, setup slack at SS %.1f ps" [expr {[$east_path slack] * 1e12}]]

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area
report_worst_slack -max -digits 1 > $reports/cts_worst_slack.txt

write_db $results/cts.odb
write_def $results/cts.def
puts "cts: done"
