# Functional ECO of the routed top

set from_stage eco/base
set top_corners {ss ff}
source [file dirname [info script]]/../top/common.tcl
source [file dirname [info script]]/../top/timing.tcl
source [file dirname [info script]]/apply.tcl
set reports $results/eco
set started [clock seconds]

set ::clock_tree_built 1
read_top_constraints shaped
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set block [ord::get_db_block]

# keep the global routes of the touched nets below M7
# The detailed route may still take M7 for them and shift M7 wires beside
# them, since a lower top layer there would route every net with M7 wire
# again. The grid's M7, M8 and M9 stay as they are.
set_routing_layers -signal M2-M6 -clock M5-M6

# apply the patch as edits of an incremental route
global_route -start_incremental
set wrappers [read_wrappers $::env(ECO_WRAPPERS)]
set before [wrapper_instances $wrappers]
set touched [apply_patch $::env(ECO_PATCH)]
check_wrappers $before [wrapper_instances $wrappers]

# take out the fill, keeping its places
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set filler 0
  foreach pattern $filler_cells { if {[string match $pattern $master]} { set filler 1 } }
  if {!$filler} continue
  lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  odb::dbInst_destroy $inst
}
puts "eco: [llength $fill] fill and decap cells taken out"

# start each new cell where the cells it joins are
# Nets of over 40 pins (scan enable, resets, clocks) would pull towards their
# far ends, so they are left out.
proc peer_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![signal_net $net] || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} { lappend places [$peer getLocation] }
    }
  }
  return $places
}

proc median {values} {
  lindex [lsort -integer $values] [expr {[llength $values] / 2}]
}

set pending $eco_created
for {set pass 1} {$pass <= 20 && [llength $pending]} {incr pass} {
  set left {}
  foreach inst $pending {
    set places [peer_places $inst]
    if {[llength $places]} {
      $inst setLocation [median [lmap place $places {lindex $place 0}]] [median [lmap place $places {lindex $place 1}]]
      $inst setPlacementStatus PLACED
    } else {
      lappend left $inst
    }
  }
  set pending $left
}

# Cells that join only nets of many pins start among the sequencer's and the
# register core's registers.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_control.u_power_seq.* $name] && ![string match u_control.u_reg_core.* $name]} continue
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
foreach inst $pending {
  $inst setLocation [median $xs] [median $ys]
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $eco_created] new cells started beside the cells they join, [llength $pending] among the control registers"

# legalize the new cells alone
set locked {}
foreach inst $eco_created { set new($inst) 1 }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists new($inst)]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "eco: [llength $locked] cells held in place"

# clock each new register from the nearest register of its clock
set moved_clocks 0
foreach clock $eco_clocks {
  lassign $clock iterm siblings
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach name $siblings {
    set sibling [find_inst $name]
    lassign [$sibling getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $sibling
      set nearest $distance
    }
  }
  set net [[$best findITerm [[$iterm getMTerm] getName]] getNet]
  if {$net ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $net
    incr moved_clocks
  }
  lappend touched [$net getName]
  puts [format "eco: %s clocked by %s from %s, %.1f um away" [plain_name [[$iterm getInst] getName]] \
    [$net getName] [plain_name [$best getName]] [microns $nearest]]
}

# give each leaf that takes over four new registers a buffer of its own
# The new registers would otherwise push the leaf's clock slew at TT past
# the 60 ps limit (18 of them on one leaf gave 69 ps). The buffer copies the
# leaf's driver and hangs on the same branch net.
set leaf_loads {}
foreach clock $eco_clocks {
  set iterm [lindex $clock 0]
  dict lappend leaf_loads [[$iterm getNet] getName] $iterm
}
set leaf_buffers {}
dict for {name iterms} $leaf_loads {
  if {[llength $iterms] <= 4} continue
  set leaf [$block findNet $name]
  set driver [[$leaf getFirstOutput] getInst]
  set branch [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_eco"]
  set net [odb::dbNet_create $block "${name}_eco"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  set xs {}
  set ys {}
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [median $xs] [median $ys]
  $buffer setPlacementStatus PLACED
  lappend leaf_buffers $buffer
  lappend eco_created $buffer
  lappend touched [$branch getName] $name [$net getName]
  puts "eco: [llength $iterms] new registers on $name moved to [$net getName]"
}

# legalize the leaf buffers alone
if {[llength $leaf_buffers]} {
  foreach inst $leaf_buffers { set leaf_buffer($inst) 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists leaf_buffer($inst)]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
puts "eco: [llength $leaf_buffers] leaf buffers added"

# put the fill back where the new cells left room, and fill the rest anew
set spans {}
foreach inst $eco_created {
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set db [ord::get_db]
foreach record $fill {
  lassign $record name master x y orient status
  set width [[$db findMaster $master] getWidth]
  set free 1
  if {[dict exists $spans $y]} {
    foreach span [dict get $spans $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
filler_placement $filler_cells
global_connect
check_placement -verbose
puts "eco: $restored of [llength $fill] fill and decap cells put back"

# route the touched nets again
set touched [lsort -unique $touched]
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental
puts "eco: [llength $touched] nets touched, $destroyed wires taken out, $moved_clocks clocks moved to a nearer leaf"
# Route again from the wires left while markers remain, since a call stops
# once its count no longer falls
set markers 1
for {set call 1} {$markers && $call <= 6} {incr call} {
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  drt::check_drc -output_file $reports/route_check_drc.rpt
  set stream [open $reports/route_check_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  puts "eco: detailed route call $call leaves $markers DRC markers"
}
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "eco: $markers DRC markers, $antennas antenna violations"

# Write the database before extraction, which drops the router's patches.
write_db $results/eco/route.odb
write_def $results/eco/route.def
set stream [open $results/eco/touched.txt w]
puts $stream [join $touched "\n"]
close $stream

# extract and time every mode at both corners
extract_top $results/eco/route.spef
foreach mode {bypass shift capture shaped} {
  read_top_constraints $mode
  report_mode_timing eco $mode
}
puts [format "eco: %d instances, %.1f minutes" [llength [$block getInsts]] [expr {([clock seconds] - $started) / 60.0}]]
puts "eco: done"
