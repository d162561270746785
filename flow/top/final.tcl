# Top routed timing repair and final views

set from_stage [expr {[info exists ::env(TOP_FINAL_FROM)] ? $::env(TOP_FINAL_FROM) : "route"}]
# Hold is repaired at every corner that sign-off times, typical included.
set top_corners {ss tt ff}
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
set reports $results/reports
file mkdir $reports
set started [clock seconds]

set ::clock_tree_built 1
read_top_constraints shaped
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
set routed 1

# After a functional ECO, let the repair resize only the patch's own cells
# and add buffers, so that the base's cells keep their masters
if {[info exists ::env(TOP_FINAL_PATCH)]} {
  set stream [open $::env(TOP_FINAL_PATCH)]
  foreach line [split [read $stream] "\n"] {
    if {[lindex $line 0] eq "inst"} { set patched([string map {[ \\[ ] \\]} [lindex $line 1]]) 1 }
  }
  close $stream
  # The buffers between the west ports and their registers stay free as well:
  # sign-off counts their budget from the mean register arrival, which the
  # patch's new sinks move
  foreach port [get_ports {west_frame west_valid west_data*}] {
    set net [$block findNet [get_full_name $port]]
    while {$net ne "NULL"} {
      set loads [lmap pin [$net getITerms] { if {![$pin isInputSignal]} continue; set pin }]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {![string match "BUF*" [[$inst getMaster] getName]]} break
      set patched([$inst getName]) 1
      set net [[$inst findITerm Y] getNet]
    }
  }
  # So do the buffers that hold pads put ahead of the west port registers'
  # data pins: after the patch, sign-off read west_data[528] 0.8 ps short at
  # SS behind four of them, with 36 ps of hold to spare at FF
  foreach inst [$block getInsts] {
    if {![string match "u_datapath.u_west_port.*" [$inst getName]]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL"} continue
    set net [$data getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      if {![string match "BUF*" [[$buffer getMaster] getName]]} break
      set patched([$buffer getName]) 1
      set net [[$buffer findITerm A] getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {![info exists patched([$inst getName])] && ![[$inst getMaster] isFiller]
        && [[$inst getMaster] getType] eq "CORE"} {
      lappend base_cells $inst
    }
  }
  puts "final: [array size patched] patched cells and west input buffers free, [llength $base_cells] base cells held"
}
# Sign-off's extraction gave west_frame's long input nets up to 25% more
# capacitance than this one, and read that path 20 ps worse, so after an ECO
# setup is repaired with a 20 ps margin. Sign-off read the patch's longest
# path (a lane's BIST fail bit into any_fail) 4 ps worse than this one, so
# setup counts as missed below 5 ps.
set eco_setup_margin [expr {[info exists base_cells] ? 20 : 0}]
set eco_setup_check [expr {[info exists base_cells] ? 5 : 0}]

# hold or free the base's cells; the pads need them free, and add cells only
proc hold_base {held} {
  if {![info exists ::base_cells]} return
  foreach inst $::base_cells { $inst setDoNotTouch $held }
}
hold_base 1
set eco_rounds 4
# An end that holds by less than the margin is repaired too, so that a small
# difference between this extraction and sign-off's cannot make it miss.
set eco_hold_margin 3
# Sign-off read a shift-mode scan path at FF 10.4 ps worse than this
# extraction did, so the test modes' pads keep 15 ps. They sit on scan pins
# that the functional modes cut, so the margin costs those modes nothing.
set eco_test_hold_margin 15
# The lanes' outputs into the realignment registers are timed through the
# lanes' views, which flat timing of the lane netlists read up to 7 ps
# optimistic at FF, so those ends keep 10 ps.
set eco_lane_hold_margin 10

# find the lanes' outputs into the spine that hold by less than the margin at FF
proc lane_hold_misses {margin} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -scenes ff -from [get_pins u_lane*/amp_data*] \
                    -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    dict set misses [get_full_name [get_property $path endpoint]] [expr {[$path slack] * 1e12}]
  }
  return $misses
}

# pad them ahead of their register, where the shaped setup slack pays for it
proc pad_lane_hold {margin} {
  set count 0
  dict for {pin slack} [lane_hold_misses $margin] {
    set need [expr {$margin - $slack}]
    set pad [lindex $::hold_pads end]
    foreach candidate $::hold_pads {
      if {[lindex $candidate 1] >= $need} { set pad $candidate; break }
    }
    lassign $pad cell delay cost
    if {[shaped_setup_slack $pin] < $cost + 10} {
      puts [format "final: %s keeps %.1f ps of hold, no setup to spare" $pin $slack]
      continue
    }
    set_dont_touch [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name lane_hold -net_name lane_hold_net]
    incr count
  }
  return $count
}

# After an ECO, a west input whose port register misses the setup margin at
# SS may still carry the hold buffers that its capture-mode hold at FF once
# needed. The repair removes none of them, so the widest of them are taken
# down to BUFx2 of the same threshold voltage, one at a time, and then one
# of them is taken out, while the end keeps twice the test modes' hold
# margin at FF in the shaped mode.
proc trim_west_hold_buffers {setup_margin hold_floor} {
  set count 0
  set ends [find_timing_paths -path_delay max -scenes ss -to [get_pins u_datapath.u_west_port.*/D] \
                -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1]
  foreach end $ends {
    set pin [get_property $end endpoint]
    set data [$::block findITerm [get_full_name $pin]]
    set wide {}
    set net [$data getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      set master [[$buffer getMaster] getName]
      if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> flavour]} break
      if {![regexp {^BUFx2_} $master]} { lappend wide [list $buffer $flavour] }
      if {[string match hold* [$buffer getName]]} { set last_hold [$buffer getName] }
      set net [[$buffer findITerm A] getNet]
    }
    foreach item $wide {
      if {[get_property $pin slack_max] >= $setup_margin} break
      if {[get_property $pin slack_min] < $hold_floor} break
      lassign $item buffer flavour
      replace_cell [get_cells [$buffer getName]] [get_lib_cells BUFx2_ASAP7_75t_$flavour]
      incr count
    }

    # take out one hold buffer where every one is already at BUFx2
    if {[info exists last_hold] && [get_property $pin slack_max] < $setup_margin
        && [get_property $pin slack_min] >= $hold_floor && [$::block findInst $last_hold] ne "NULL"} {
      remove_buffers $last_hold
      incr count
    }
    unset -nocomplain last_hold
    puts [format "final: %s setup %.1f ps, hold %.1f ps" [get_full_name $pin] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $count
}

# count the modes and corners that miss setup at SS, or hold at either corner by the margin
proc timing_misses {stage} {
  set misses 0
  foreach mode {bypass shift capture shaped} {
    read_top_constraints $mode
    report_mode_timing $stage $mode
    if {[sta::worst_slack -max -scene ss] < $::eco_setup_check} { incr misses }
    set margin [expr {$mode in {shift capture} ? $::eco_test_hold_margin : $::eco_hold_margin}]
    foreach corner $::top_corners {
      if {[sta::worst_slack -min -scene $corner] < $margin} { incr misses }
    }
  }
  read_top_constraints shaped
  if {[dict size [lane_hold_misses $::eco_lane_hold_margin]]} { incr misses }
  return $misses
}

# place and pins of every cell and signal net, to find what an edit touched
proc layout_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [lsort [lmap pin [$net getITerms] { string cat [[$pin getInst] getName]/[[$pin getMTerm] getName] }]]
  }
  return [list $cells $nets]
}

proc touched_nets {before} {
  lassign $before cells nets
  lassign [layout_snapshot] cells_now nets_now
  set touched {}
  dict for {name pins} $nets_now {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} { dict set touched $name 1 }
  }
  dict for {name place} $cells_now {
    if {[dict exists $cells $name] && [dict get $cells $name] eq $place} continue
    foreach pin [[$::block findInst $name] getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
  return [dict keys $touched]
}

# write the layout and its netlist, then extract it
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
proc write_final {} {
  upvar #0 results results reports reports
  drt::check_drc -output_file $reports/final_check_drc.rpt
  set stream [open $reports/final_check_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  set antennas [check_antennas -report_file $reports/final_antennas.rpt]
  puts "final: $markers DRC markers, $antennas antenna violations"

  write_db $results/final.odb
  write_def $results/final.def
  write_verilog -remove_cells [get_lib_cells {*/TAPCELL* */FILLER* */DECAP*}] $results/final.v
  extract_top $results/final.spef
}

# judge the routed top
foreach corner $top_corners { read_spef -corner $corner $results/$from_stage.spef }
set misses [timing_misses routed]
puts "final: routed top, $misses mode and corner checks missed"

# repair in rounds on the routed database
# Each round takes the fill out, repairs setup in the shaped mode and hold in
# every mode, then setup once more without taking out hold cells, legalizes,
# and routes again only the nets whose pins were changed or moved.
set round 0
while {$misses && $round < $eco_rounds} {
  incr round
  remove_fillers
  set before [layout_snapshot]
  global_route -start_incremental
  hold_base 0
  set lane_padded [pad_lane_hold $eco_lane_hold_margin]
  hold_base 1
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  hold_base 0
  set padded [pad_test_hold {shift capture} $eco_test_hold_margin 4]
  hold_base 1
  # The pads' delay can exceed its estimate on a shaped path; win it back
  # without taking out hold cells or pads.
  repair_timing -setup -skip_buffer_removal
  # after the hold repair, which pads narrow ends by sizing their cells up again
  set trimmed [expr {[info exists base_cells] ? [trim_west_hold_buffers $eco_setup_margin [expr {2 * $eco_test_hold_margin}]] : 0}]
  # Sign-off holds every net to the slew limit whatever the mode, so the
  # nets that the test controls hold constant are repaired as well.
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  read_top_constraints shaped

  set nets [touched_nets $before]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  filler_placement $filler_cells
  global_connect
  global_route -end_incremental
  puts "final: round $round, $padded test-mode pads, $lane_padded pads on the lanes' outputs, $trimmed west hold buffers sized down or taken out, [llength $nets] nets to route again"

  detailed_route -output_drc $reports/final_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  write_final
  set misses [timing_misses final_round$round]
  puts "final: round $round leaves $misses mode and corner checks missed"
}
if {!$round} { write_final }

# Name one SPEF for each corner. The kit's extraction rules hold a single
# process corner, so every corner's file carries the same parasitics.
foreach corner {ss tt ff} { file copy -force $results/final.spef $results/final_$corner.spef }

# report every mode at both corners
foreach mode {bypass shift capture shaped} {
  read_top_constraints $mode
  report_mode_timing final $mode
}
report_worst_slack -max -digits 1 > $reports/final_worst_slack.txt
report_checks -path_delay max -to [get_ports {east_data* east_valid east_frame}] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_east_output.txt
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
read_top_constraints shaped
report_design_area
puts [format "final: %d instances, %.1f minutes" [llength [$block getInsts]] [expr {([clock seconds] - $started) / 60.0}]]
puts "final: done"
