# Top constraints, extraction and timing figures

proc read_top_constraints {mode} {
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  # read_sdc adds to what the session holds, so take back what another mode
  # set: the bypass mode's cut lanes and held clamps, which hid every path
  # from a lane in the modes read after it, and the functional modes' false
  # path to the scan outputs.
  if {$mode ne "bypass"} {
    set lanes [get_cells -quiet {u_lane0 u_lane1 u_lane2 u_lane3}]
    if {[llength $lanes]} { unset_disable_timing $lanes }
    foreach cell [get_cells -quiet g_lane_clamp*] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "B"} { catch { unset_case_analysis $pin } }
      }
    }
  }
  if {$mode in {shift capture}} { unset_path_exceptions -to [get_ports scan_out*] }
  read_sdc $::env(TOP_SDC)
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# The filler placer fills a gap with cells of its neighbours' threshold
# voltage, so every flavour needs fill and decap cells of its own.
set filler_cells {DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL
                  FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

proc report_mode_timing {stage mode} {
  upvar #0 reports reports
  foreach corner $::top_corners {
    puts [format "%s: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $mode $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_${mode}_setup.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_${mode}_hold.txt
}

# The extractor takes each via's resistance from the database, where the
# technology LEF leaves it at 0, while sign-off gives the cut layers the
# kit's via resistance first. The same values are set here, read from the
# kit's wire settings (kilohms there, ohms in the database).
proc set_via_resistance {} {
  set stream [open $::platform/setRC.tcl]
  set text [read $stream]
  close $stream
  set count 0
  foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance ([-0-9.Ee]+)} $text] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr count
  }
  if {$count == 0} { error "no via resistance in $::platform/setRC.tcl" }
}

# extract the routed top and read the parasitics at both corners
# The kit's extraction rules hold one process corner, so both corners read
# the same parasitics.
proc extract_top {spef} {
  set_via_resistance
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::top_corners { read_spef -corner $corner $spef }
}

# pad test-mode hold ahead of the scan muxes
# Each end that misses hold in shift or capture is padded on the input pin
# nearest to it that the shaped mode's case analysis cuts, so the functional
# paths keep their delay. Where no such pin lies on the path, the pad goes on
# the pin with the most shaped setup slack, and only where that slack covers
# the pad with 10 ps to spare. The timing is estimated from placement unless
# parasitics were read.
set routed 0
# Each pad is listed with the least delay that it adds at FF, where most
# ends miss, and the most that it costs a shaped path at SS.
set hold_pads {{HB1xp67_ASAP7_75t_R 12 30} {HB2xp67_ASAP7_75t_R 20 52} {HB3xp67_ASAP7_75t_R 30 78} {HB4xp67_ASAP7_75t_R 40 104}}
proc test_hold_misses {margin} {
  set misses {}
  foreach corner $::top_corners {
    foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                     -group_path_count 5000 -endpoint_path_count 1] {
      set slack [expr {[$end slack] * 1e12}]
      # Keep the data path alone: a pad on the clock's way would delay a tree.
      set pins [lreverse [lmap pin [[$end path] pins] {get_full_name $pin}]]
      set start [lsearch -exact $pins [get_full_name [get_property $end startpoint]]]
      if {$start > 0} { set pins [lrange $pins $start end] }
      set key [lindex $pins end]
      if {![dict exists $misses $key] || $slack < [lindex [dict get $misses $key] 0]} {
        dict set misses $key [list $slack $pins]
      }
    }
  }
  return $misses
}
proc shaped_setup_slack {pin} {
  set slack [get_property [get_pins $pin] slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} { return inf }
  return $slack
}
proc pad_test_hold {modes margin rounds} {
  set delays {}
  set costs {}
  foreach pad $::hold_pads {
    lassign $pad cell delay cost
    lappend delays $cell $delay
    dict set costs $cell $cost
  }
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set misses {}
    foreach mode $modes {
      read_top_constraints $mode
      if {!$::routed} { estimate_parasitics -placement }
      set misses [dict merge $misses [test_hold_misses $margin]]
    }
    if {![dict size $misses]} break

    read_top_constraints shaped
    if {!$::routed} { estimate_parasitics -placement }
    set pads {}
    set refused 0
    dict for {end miss} $misses {
      lassign $miss slack pins
      set need [expr {$margin - $slack}]
      set cell [lindex $::hold_pads end 0]
      foreach {candidate delay} $delays {
        if {$delay >= $need} { set cell $candidate; break }
      }
      set delay [dict get $delays $cell]
      set inputs {}
      # A port buffer's input is on a dont_touch port net and takes no pad.
      foreach pin [lrange $pins 1 end-1] {
        if {[string first / $pin] < 0 || [string match scan_hold* $pin]} continue
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects [get_pins $pin]]]]} continue
        if {[get_property [get_pins $pin] direction] eq "input"} { lappend inputs $pin }
      }
      set pad ""
      foreach pin [lreverse $inputs] {
        if {[shaped_setup_slack $pin] eq "inf"} { set pad $pin; break }
      }
      if {$pad eq ""} {
        set best -1e9
        foreach pin $inputs {
          set slack_there [shaped_setup_slack $pin]
          if {$slack_there > $best} { set best $slack_there; set widest $pin }
        }
        if {$best >= [dict get $costs $cell] + 10} { set pad $widest }
      }
      if {$pad eq ""} {
        incr refused
        puts [format "pads: %s keeps %.1f ps of hold, no pin with setup to spare" $end $slack]
        continue
      }
      if {![dict exists $pads $pad] || [dict get $delays [dict get $pads $pad]] < $delay} { dict set pads $pad $cell }
    }

    dict for {pin cell} $pads {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [list [get_pins $pin]] \
        -buffer_name scan_hold -net_name scan_hold_net]
      set_dont_touch $buffer
      incr count
    }
    puts "pads: test-mode hold round $round, [dict size $misses] ends, [dict size $pads] pads, $refused refused"
    if {![dict size $pads]} break
  }
  read_top_constraints shaped
  detailed_placement
  return $count
}
