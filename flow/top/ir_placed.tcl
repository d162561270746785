# Static IR of the placed top

set from_stage ""
set top_corners {ss}
source [file dirname [info script]]/common.tcl
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc setting {name default} { expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default} }
set out $::env(IR_OUT)
file mkdir $out
# Solve at the power corner's supply (SS, 0.63 V)
set supply [setting IR_SUPPLY 0.63]
puts "ir-placed: $::env(IR_DEF)"

# Use the kit's sheet and cut resistances in ohms, as the grid-only study does
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
          V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
# Make chosen layers nearly lossless when asked, to find each one's share of the drop
foreach layer [setting IR_LOSSLESS ""] { dict set ohms $layer 1e-4 }
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }

# Bands of the die, as the grid builds them
set bands [list south 0 $lane_height spine $lane_height $spine_top north $spine_top $die_height]
proc band_of {y0 y1} {
  foreach {name low high} $::bands {
    if {$y0 >= $low && $y1 <= $high} { return $name }
  }
  return ""
}
proc power_net {band} { expr {$band eq "spine" ? "VDD" : "VDD_S"} }
proc place_name {x y} {
  set band [band_of $y $y]
  if {$x >= $::lane_width && $x <= $::east_x} { return "$band channel" }
  return $band
}

# Rebuild the bump pins by rule when asked, at the pitch and size of those in the database
# rows: the spine's row VDD, the rows beside it VSS, the next VDD_S, outer rows alternating
# checkerboard: power and VSS alternating in every row, mirrored about the channel
set bump_rule [setting IR_BUMPS database]
if {$bump_rule ni {database rows checkerboard}} { error "ir-placed: no bump rule $bump_rule" }
if {$bump_rule ne "database"} {
  set heights {}
  set rows {}
  foreach net {VDD VDD_S VSS} {
    set port [$block findBTerm $net]
    if {$port eq "NULL"} continue
    foreach pin [$port getBPins] {
      set box [$pin getBBox]
      lappend heights [expr {[$box yMax] - [$box yMin]}]
      lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set rows [lsort -integer -unique $rows]
  set steps [lmap low [lrange $rows 0 end-1] high [lrange $rows 1 end] { expr {$high - $low} }]
  if {[llength $steps] == 0} { error "ir-placed: the database has too few bumps to take their pitch from" }
  set bump_pitch [setting BUMP_PITCH [microns [tcl::mathfunc::min {*}$steps]]]
  set bump_size [setting BUMP_SIZE [microns [tcl::mathfunc::max {*}$heights]]]
  set centre_x [expr {$die_width / 2}]
  set centre_y [expr {($lane_height + $spine_top) / 2}]
  set first_column [expr {-int(($centre_x - $bump_pitch / 2 - $bump_size / 2) / $bump_pitch) - 1}]
  set first_row [expr {-int(($centre_y - $bump_size / 2) / $bump_pitch)}]
  foreach net {VDD VDD_S VSS} {
    set port [$block findBTerm $net]
    if {$port eq "NULL"} {
      set port [odb::dbBTerm_create [$block findNet $net] $net]
      $port setIoType INOUT
      $port setSigType [[$block findNet $net] getSigType]
    }
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
  }
  set m9 [$tech findLayer M9]
  for {set column $first_column} {$centre_x + ($column + 0.5) * $bump_pitch + $bump_size / 2 <= $die_width} {incr column} {
    for {set row $first_row} {$centre_y + $row * $bump_pitch + $bump_size / 2 <= $die_height} {incr row} {
      set x [expr {$centre_x + ($column + 0.5) * $bump_pitch}]
      set y [expr {$centre_y + $row * $bump_pitch}]
      set band [band_of [expr {$y - $bump_size / 2}] [expr {$y + $bump_size / 2}]]
      set half [expr {$column >= 0 ? $column : -$column - 1}]
      set net [expr {($half + abs($row)) % 2 ? "VSS" : [power_net $band]}]
      if {$bump_rule eq "rows" && abs($row) < 3} { set net [lindex {VDD VSS VDD_S} [expr {abs($row)}]] }
      set pin [odb::dbBPin_create [$block findBTerm $net]]
      set left [dbu [expr {$x - $bump_size / 2}]]
      set right [dbu [expr {$x + $bump_size / 2}]]
      set bottom [dbu [expr {$y - $bump_size / 2}]]
      set top [dbu [expr {$y + $bump_size / 2}]]
      foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $m9} continue
          if {[$box xMin] < $left || [$box xMax] > $right || [$box yMax] < $top || [$box yMin] > $bottom} continue
          odb::dbBox_create $pin $m9 [$box xMin] $bottom [$box xMax] $top
        }
      }
      $pin setPlacementStatus FIRM
    }
  }
}

# Give single bumps another net when asked ("x,y,net" each, the bump nearest x, y)
set swaps [setting IR_BUMP_SWAP ""]
set m9 [$tech findLayer M9]
foreach swap $swaps {
  lassign [split $swap ,] want_x want_y net
  if {![string is double -strict $want_x] || ![string is double -strict $want_y] || $net ni {VDD VDD_S VSS}} {
    error "ir-placed: cannot read the bump swap '$swap'"
  }
  set best ""
  set distance 1e9
  foreach old {VDD VDD_S VSS} {
    set port [$block findBTerm $old]
    if {$port eq "NULL"} continue
    foreach pin [$port getBPins] {
      set box [$pin getBBox]
      set here [expr {hypot([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $want_x, [microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $want_y)}]
      if {$here < $distance} { set distance $here; set best $pin }
    }
  }
  if {$best eq "" || $distance > 5.0} { error "ir-placed: no bump within 5 um of ($want_x, $want_y)" }
  set box [$best getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  odb::dbBPin_destroy $best
  set pin [odb::dbBPin_create [$block findBTerm $net]]
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m9} continue
      if {[$shape xMin] < $left || [$shape xMax] > $right || [$shape yMax] < $top || [$shape yMin] > $bottom} continue
      odb::dbBox_create $pin $m9 [$shape xMin] $bottom [$shape xMax] $top
    }
  }
  if {[llength [$pin getBoxes]] == 0} { error "ir-placed: no $net strap under the bump at ($want_x, $want_y)" }
  $pin setPlacementStatus FIRM
  puts "ir-placed: the bump at ($want_x, $want_y) is now $net"
}

# Fail on a net with no bump pin, since the solver would then invent its own bumps
set bumps {}
foreach net {VDD VDD_S VSS} {
  set port [$block findBTerm $net]
  set count 0
  if {$port ne "NULL"} {
    foreach pin [$port getBPins] {
      if {[llength [$pin getBoxes]] == 0} continue
      set box [$pin getBBox]
      lappend bumps $net [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      incr count
    }
  }
  if {$count == 0} { error "ir-placed: $net has no bump pin" }
  dict set bump_count $net $count
}
set bump_line "bumps ($bump_rule[expr {$bump_rule eq "database" ? "" : ", $bump_size um at $bump_pitch um"}][expr {$swaps eq "" ? "" : ", swapped $swaps"}]): [dict get $bump_count VDD] VDD, [dict get $bump_count VDD_S] VDD_S, [dict get $bump_count VSS] VSS"
puts "ir-placed: $bump_line"
proc nearest_bump {net x y} {
  set best 1e9
  foreach {name bx by} $::bumps {
    if {$name ne $net} continue
    set best [expr {min($best, hypot($bx - $x, $by - $y))}]
  }
  return $best
}

# Give every instance its power from the power step, and none to the rest
# Read the constraints first: without them the solver put 130 mV of drop on
# the tie cells beside a sign macro of the previous floorplan, whatever powers
# it was given, against 24 mV with them. The platform's wire values
# (setRC.tcl) stay unread, because the solver would take them for M1 to M7 in
# place of the table above.
set ::env(SIGNOFF_MODE) shaped
read_sdc $::env(TOP_SDC)
set stream [open $out/power.csv]
gets $stream
set power_lines {}
set cells {}
set given [dict create]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} { lappend power_lines [string range $line 2 end]; continue }
  lassign [split $line ,] name watts x y
  if {[$block findInst $name] eq "NULL"} { error "ir-placed: no instance $name in the DEF" }
  set_pdnsim_inst_power -inst $name -power $watts
  lappend cells $name $watts $x $y
  dict set given $name 1
}
close $stream
if {[llength $cells] == 0 || [llength $power_lines] == 0} { error "ir-placed: $out/power.csv holds no power" }
foreach inst [$block getInsts] {
  if {![dict exists $given [$inst getName]]} { set_pdnsim_inst_power -inst [$inst getName] -power 0.0 }
}

# Rows of M7 straps at the spine's own pitch, for the region below and for the track count
proc spine_m7_straps {x0 x1} {
  set m7 [$::tech findLayer M7]
  set middle [dbu [expr {($::lane_height + $::spine_top) / 2}]]
  set straps {}
  foreach net {VDD VSS} {
    foreach wire [[$::block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} continue
        if {[$box yMin] > $middle || [$box yMax] < $middle} continue
        set left [microns [$box xMin]]
        if {$left < $x0 || $left > $x1 || [in_channel $left [microns [$box xMax]]]} continue
        lappend straps [list $net [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -integer -index 1 $straps]
}
proc in_channel {x0 x1} { expr {$x1 >= $::lane_width && $x0 <= $::east_x} }
proc blocked_tracks {straps} {
  set m7 [$::tech findLayer M7]
  set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set count 0
  foreach track [[$::block findTrackGrid $m7] getGridX] {
    foreach strap $straps {
      lassign $strap net left right
      if {$track + $reach > $left && $track - $reach < $right} { incr count; break }
    }
  }
  return $count
}

# Add M7 straps over the spine's hottest stretch when asked
# Each new strap lies a quarter pitch east of a strap of its own net and
# takes the vias of the grid's own M6 and M8 crossings, so the region halves
# the pitch of each net without moving a strap that the lanes' pins meet.
set region_width [setting IR_M7_REGION 0]
set region_line "M7 region: none"
if {$region_width > 0} {
  set window_x [setting IR_M7_REGION_X ""]
  if {$window_x eq ""} {
    set step 5.0
    set best -1.0
    set spine_power {}
    foreach {name watts x y} $cells {
      if {[band_of $y $y] eq "spine"} { lappend spine_power $x $watts }
    }
    for {set x0 0.0} {$x0 + $region_width <= $die_width} {set x0 [expr {$x0 + $step}]} {
      set sum 0.0
      foreach {x watts} $spine_power {
        if {$x >= $x0 && $x < $x0 + $region_width} { set sum [expr {$sum + $watts}] }
      }
      if {$sum > $best} { set best $sum; set window_x [expr {$x0 + $region_width / 2}] }
    }
  }
  set x0 [expr {$window_x - $region_width / 2}]
  set x1 [expr {$window_x + $region_width / 2}]
  set quarter [dbu [expr {[setting M7_PITCH 10.8] / 4}]]
  set low [dbu [expr {$lane_height + 0.5}]]
  set high [dbu [expr {$spine_top - 0.5}]]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set m8 [$tech findLayer M8]
  set before [spine_m7_straps $x0 $x1]
  set edges [lmap strap $before { lrange $strap 1 2 }]
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] || [lsearch -exact $edges [list [$box xMin] [$box xMax]]] < 0} continue
        set copy [$box getBlockVia]
        if {$copy eq "NULL"} continue
        set bottom [[$copy getBottomLayer] getName]
        if {$bottom ni {M6 M7}} continue
        set crossing [dict get {M6 M6 M7 M8} $bottom]
        if {![info exists via($crossing)]} { set via($crossing) $copy }
      }
    }
  }
  if {![info exists via(M6)] || ![info exists via(M8)]} { error "ir-placed: no via of the spine's M7 straps to copy" }
  set added {}
  set vias 0
  foreach strap $before {
    lassign $strap net left right
    set left [expr {$left + $quarter}]
    set right [expr {$right + $quarter}]
    set wire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $wire $m7 $left $low $right $high STRIPE
    lappend added [list $net $left $right]
    set centre [expr {($left + $right) / 2}]
    foreach other [[$block findNet $net] getSWires] {
      foreach box [$other getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {$layer ne $m6 && $layer ne $m8} continue
        if {[$box xMin] > $centre || [$box xMax] < $centre || [$box yMin] < $low || [$box yMax] > $high} continue
        odb::dbSBox_create $wire $via([$layer getName]) $centre [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
        incr vias
      }
    }
  }
  set region_line [format "M7 region: %.1f to %.1f um over the spine, %d straps and %d vias added, %d M7 tracks taken (the spine's own straps there take %d)" \
    $x0 $x1 [llength $added] $vias [blocked_tracks $added] [blocked_tracks $before]]
  puts "ir-placed: $region_line"
}

# Add M7 straps over each sign macro when asked
# Pairs of straps at the given pitch cover each macro, in the spine alone,
# and take vias at every crossing of an M6 or M8 strap of their own net, so
# that the M6 pairs carry a macro's current a short way only.
set macro_pitch [setting IR_M7_MACRO_PITCH 0]
set macro_line "M7 over the sign macros: none"
if {$macro_pitch > 0} {
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set m8 [$tech findLayer M8]
  set width [dbu 0.544]
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} continue
        set copy [$box getBlockVia]
        if {$copy eq "NULL"} continue
        set bottom [[$copy getBottomLayer] getName]
        if {$bottom ni {M6 M7}} continue
        set crossing [dict get {M6 M6 M7 M8} $bottom]
        if {![info exists via($crossing)]} { set via($crossing) $copy }
      }
    }
  }
  if {![info exists via(M6)] || ![info exists via(M8)]} { error "ir-placed: no M6-M7 or M7-M8 via to copy" }
  set low [dbu [expr {$lane_height + 0.5}]]
  set high [dbu [expr {$spine_top - 0.5}]]
  set straps 0
  set vias 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sign_macro} continue
    set box [$inst getBBox]
    for {set left [expr {[$box xMin] - [dbu 0.3]}]} {$left + $width <= [$box xMax] + [dbu 0.3]} {set left [expr {$left + [dbu $macro_pitch]}]} {
      foreach {net x} [list VSS $left VDD [expr {$left + [dbu [expr {$macro_pitch / 2}]]}]] {
        if {$x + $width > [$box xMax] + [dbu 0.3]} continue
        set wire [lindex [[$block findNet $net] getSWires] 0]
        odb::dbSBox_create $wire $m7 $x $low [expr {$x + $width}] $high STRIPE
        incr straps
        set centre [expr {$x + $width / 2}]
        foreach other [[$block findNet $net] getSWires] {
          foreach shape [$other getWires] {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {$layer ne $m6 && $layer ne $m8} continue
            if {[$shape xMin] > $centre || [$shape xMax] < $centre || [$shape yMin] < $low || [$shape yMax] > $high} continue
            odb::dbSBox_create $wire $via([$layer getName]) $centre [expr {([$shape yMin] + [$shape yMax]) / 2}] STRIPE
            incr vias
          }
        }
      }
    }
  }
  set macro_line [format "M7 over the sign macros: pairs at %.2f um, %d straps and %d vias added" $macro_pitch $straps $vias]
  puts "ir-placed: $macro_line"
}

# Solve each net fed at its bump pins
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VDD_S -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set tile [setting IR_TILE 20.0]
set summary [list "ir-placed: $::env(IR_DEF), $bump_line, $region_line, $macro_line" {*}$power_lines]
foreach net {VDD VDD_S VSS} {
  if {[catch {analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv} message]} {
    error "ir-placed: the solver failed on $net: $message"
  }
  set reference [expr {$net eq "VSS" ? 0.0 : $supply}]
  set worst -1.0
  set tiles {}
  set stream [open $out/$net.voltage.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {abs($volts - $reference)}]
    if {$drop > $worst} { set worst $drop; set where [list $name $x $y] }
    set key [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]]
    if {![dict exists $tiles $key] || $drop > [lindex [dict get $tiles $key] 0]} { dict set tiles $key [list $drop $name] }
  }
  close $stream
  if {$worst < 0} { error "ir-placed: the solver gave $net no node" }
  lassign $where name x y
  set line [format "%s worst drop %.2f mV (%.2f %%) at (%.1f, %.1f) um, %s, %s, nearest %s bump %.0f um" \
    $net [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $x $y [place_name $x $y] $name $net [nearest_bump $net $x $y]]
  puts "ir-placed: $line"
  lappend summary $line
  set rank 0
  foreach {key value} [lsort -stride 2 -index {1 0} -real -decreasing $tiles] {
    if {[incr rank] > 5} break
    lassign $key column row
    lassign $value drop name
    set x [expr {($column + 0.5) * $tile}]
    set y [expr {($row + 0.5) * $tile}]
    lappend summary [format "  %s hot %d: %.2f mV in the %.0f um tile at (%.0f, %.0f) um, %s, %s" \
      $net $rank [expr {$drop * 1e3}] $tile $x $y [place_name $x $y] $name]
  }
}
set stream [open $out/summary.txt w]
puts $stream [join $summary \n]
close $stream
puts "ir-placed: wrote $out/summary.txt"
