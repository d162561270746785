# Clock figures of the routed top

set from_stage final
set corner $::env(CLOCK_CORNER)
set top_corners [list $corner]
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
set ::clock_tree_built 1
read_top_constraints shaped
read_spef $results/final_$corner.spef

# Average the arrival at a list of pins, early and late
proc mean_arrival {pins} {
  set head "(clk_core ^) r "
  set sum 0.0
  set ::spread {}
  foreach pin $pins {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "no clk_core arrival at [get_full_name $pin]"
    }
    set time [expr {($early + $late) / 2}]
    set sum [expr {$sum + $time}]
    lappend ::spread $time
  }
  if {![llength $pins]} { error "no pins to average" }
  expr {$sum / [llength $pins]}
}
proc spread {} { format "%.1f to %.1f" [tcl::mathfunc::min {*}$::spread] [tcl::mathfunc::max {*}$::spread] }

# List the register clock pins below a clock net, through buffers and gates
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

# Sort the clk_core registers into port registers, gated branches and the rest
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pins [tree_sinks [[$inst findITerm GCLK] getNet]]
  if {[llength $pins]} { dict set gates [$inst getName] [get_pins $pins] }
}
if {[dict size $gates] != 5} { error "[dict size $gates] spine clock gates found, not 5" }
set gated {}
dict for {gate pins} $gates {
  foreach pin $pins { dict set gated [get_full_name $pin] 1 }
}
set ungated {}
set ports {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set cell [get_full_name [$pin instance]]
  if {[get_property [$pin instance] is_macro] || [dict exists $gated [get_full_name $pin]]} continue
  if {[string match u_datapath.u_west_port.* $cell] || [string match u_datapath.u_east_port.* $cell]} {
    lappend ports $pin
  } else {
    lappend ungated $pin
  }
}

# Report each gate against the ungated spine registers
set reference [mean_arrival $ungated]
puts [format "clock-figures: %s ungated spine, %d registers at %.1f ps (%s)" $corner [llength $ungated] $reference [spread]]
set mean [mean_arrival $ports]
puts [format "clock-figures: %s port registers, %d at %.1f ps (%s)" $corner [llength $ports] $mean [spread]]
dict for {gate pins} $gates {
  set inst [[ord::get_db_block] findInst $gate]
  lassign [$inst getLocation] x y
  set at_gate [mean_arrival [get_pins [string map {\\ {}} $gate]/CLK]]
  set mean [mean_arrival $pins]
  puts [format "clock-figures: %s gate %s at (%.1f, %.1f), clock %.1f ps, %d registers at %.1f ps (%s), %+.1f ps from the ungated spine" \
    $corner [string map {\\ {}} $gate] [microns $x] [microns $y] $at_gate [llength $pins] $mean [spread] [expr {$mean - $reference}]]
}
