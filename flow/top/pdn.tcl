# Top power grid

set from_stage floorplan
source [file dirname [info script]]/common.tcl

proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Join the supply pins: the spine on VDD, the lanes on VDD_S
set lane_pattern [join [lmap inst [instances_of ess_lane] {string cat ^ [$inst getName] $}] |]
add_global_connection -net VDD_S -inst_pattern $lane_pattern -pin_pattern {^VDD(_S)?$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Bands of the die: lanes above and below, the spine between, the channel column through all three
set bands [list \
  south 0 $lane_height \
  spine $lane_height $spine_top \
  north $spine_top $die_height]
proc band_of {y0 y1} {
  foreach {name low high} $::bands {
    if {$y0 >= $low && $y1 <= $high} { return $name }
  }
  return ""
}
proc in_channel {x0 x1} { expr {$x0 >= $::lane_width && $x1 <= $::east_x} }
proc power_net {band} { expr {$band eq "spine" ? "VDD" : "VDD_S"} }

# Draw a strap on a supply net
proc strap {net layer x0 y0 x1 y1} {
  set wire [lindex [[$::block findNet $net] getSWires] 0]
  if {$wire eq ""} { set wire [odb::dbSWire_create [$::block findNet $net] ROUTED] }
  odb::dbSBox_create $wire [$::tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

# Vertical straps in pairs (power, VSS); the power strap changes net at each band edge, with a gap.
# In the channel column the power strap runs from bottom to top on one net: VDD_S on M9, which joins
# the four lanes in metal, and VDD on M7 at a pitch of its own, which feeds the channel's repeaters.
proc vertical_straps {layer width pitch offset gap channel_net {channel_pitch 0}} {
  if {$channel_pitch > 0} {
    set first [expr {$::lane_width + ($::channel_width - floor($::channel_width / $channel_pitch) * $channel_pitch) / 2}]
    for {set x $first} {$x + $channel_pitch <= $::east_x + 1e-6} {set x [expr {$x + $channel_pitch}]} {
      set ground_x [expr {$x + $channel_pitch / 2}]
      strap $channel_net $layer $x 0 [expr {$x + $width}] $::die_height
      strap VSS $layer $ground_x 0 [expr {$ground_x + $width}] $::die_height
    }
  }
  for {set x [expr {$offset}]} {$x + $pitch / 2 + $width <= $::die_width} {set x [expr {$x + $pitch}]} {
    set ground_x [expr {$x + $pitch / 2}]
    if {$channel_pitch > 0 && ([in_channel $x $x] || [in_channel $ground_x $ground_x] ||
        [in_channel [expr {$x + $width}] [expr {$x + $width}]] || [in_channel [expr {$ground_x + $width}] [expr {$ground_x + $width}]])} continue
    strap VSS $layer $ground_x 0 [expr {$ground_x + $width}] $::die_height
    if {[in_channel $x [expr {$x + $width}]]} {
      strap $channel_net $layer $x 0 [expr {$x + $width}] $::die_height
      continue
    }
    foreach {name low high} $::bands {
      set low [expr {$low == 0 ? 0 : $low + $gap / 2}]
      set high [expr {$high == $::die_height ? $high : $high - $gap / 2}]
      strap [power_net $name] $layer $x $low [expr {$x + $width}] $high
    }
  }
}

# Horizontal straps in pairs across the die, each inside one band
proc horizontal_straps {layer width pitch offset} {
  for {set y $offset} {$y + $pitch / 2 + $width <= $::die_height} {set y [expr {$y + $pitch}]} {
    foreach {net bottom} [list power $y VSS [expr {$y + $pitch / 2}]] {
      set band [band_of $bottom [expr {$bottom + $width}]]
      if {$band eq ""} continue
      if {$net eq "power"} { set net [power_net $band] }
      strap $net $layer 0 $bottom $::die_width [expr {$bottom + $width}]
    }
  }
}

# Upper grid: M7 straps over lanes, spine and channel, dense M8 and M9 meshes that carry no signals
set m7_width 0.544
set m7_pitch [setting M7_PITCH 10.8]
set mesh_width [setting MESH_WIDTH 0.96]
set mesh_pitch [setting MESH_PITCH 3.0]
set mesh_gap 1.0
vertical_straps M7 $m7_width $m7_pitch 2.0 $mesh_gap VDD [setting CHANNEL_M7_PITCH 1.35]

# Add second M7 straps over a stretch of the spine when asked (M7_REGION)
# Each spine strap there gets one of its own net a quarter pitch east of it.
# Over x = 400 to 500 um they took 190 M7 tracks that the routes used, and the
# straps over the sign-buffer macros below replace them.
set m7_region [setting M7_REGION {}]
for {set x 2.0} {[llength $m7_region] == 2 && $x + $m7_pitch / 2 + $m7_width <= $die_width} {set x [expr {$x + $m7_pitch}]} {
  foreach {net left} [list VDD $x VSS [expr {$x + $m7_pitch / 2}]] {
    if {$left < [lindex $m7_region 0] || $left > [lindex $m7_region 1]} continue
    set left [expr {$left + $m7_pitch / 4}]
    strap $net M7 $left [expr {$lane_height + $mesh_gap / 2}] [expr {$left + $m7_width}] [expr {$spine_top - $mesh_gap / 2}]
  }
}
# Add M7 pairs over each sign-buffer macro
# Where M6 has no free tracks beside the macros, M7 straps at a fine pitch
# over each macro, joined to every M6 pair that crosses them, carry a
# macro's current to the meshes after a short run on M6. A strap that would
# come near one already drawn is left out.
set sign_m7_pitch [setting SIGN_M7_PITCH 2.16]
# The VSS straps among them run on 40 um over the north lanes, past the row
# of VSS bumps there, beside the lanes' own straps.
set sign_m7_reach [setting SIGN_M7_REACH 40.0]
if {$sign_m7_pitch > 0} {
  set m7 [$tech findLayer M7]
  set clearance 0.2
  set drawn {}
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} continue
        if {[microns [$box yMin]] > $spine_top + $sign_m7_reach || [microns [$box yMax]] < $lane_height} continue
        lappend drawn [list [microns [$box xMin]] [microns [$box xMax]]]
      }
    }
  }
  set added 0
  foreach inst [instances_of $sign_macro] {
    set box [$inst getBBox]
    set right [expr {[microns [$box xMax]] + 0.3}]
    set index 0
    for {set left [expr {[microns [$box xMin]] - 0.3}]} {$left + $m7_width <= $right} {set left [expr {$left + $sign_m7_pitch / 2}]} {
      set net [expr {[incr index] % 2 ? "VSS" : "VDD"}]
      set free 1
      foreach span $drawn {
        lassign $span low high
        if {$left - $clearance < $high && $left + $m7_width + $clearance > $low} { set free 0; break }
      }
      if {!$free} continue
      set top [expr {$spine_top - $mesh_gap / 2}]
      if {$net eq "VSS"} { set top [expr {min($die_height, $spine_top + $sign_m7_reach)}] }
      strap $net M7 $left [expr {$lane_height + $mesh_gap / 2}] [expr {$left + $m7_width}] $top
      lappend drawn [list $left [expr {$left + $m7_width}]]
      incr added
    }
  }
  puts "pdn: $added M7 straps over the sign-buffer macros at a pitch of $sign_m7_pitch um"
}
horizontal_straps M8 $mesh_width $mesh_pitch 0.5
vertical_straps M9 $mesh_width $mesh_pitch 0.5 $mesh_gap VDD_S

# Spine and channel rails and straps, and the vias of the whole grid
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_S
define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs keep the lane's own offset, so the lanes' M5 pins, which
# stand clear of the lane's straps, stand clear of these too.
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3 -nets {VDD VSS}
# M6 pairs at 8.64 um rather than 4.32 leave about 80 more horizontal
# tracks across the spine, and over the sign-buffer macros M6 is the only
# free horizontal layer
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.504 -nets {VDD VSS}
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}

# Cut pitches keep the V6 and V8 arrays within the deck's spacing
define_pdn_grid -existing -name upper
add_pdn_connect -grid upper -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid upper -layers {M7 M8}
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M6 pins meet the M7 straps
define_pdn_grid -macro -cells ess_lane -name lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

# Sign buffer macros: their M4 pins meet M5 straps of their own
# Each macro draws about 8 mW through thin M4 pin stripes, so the straps over
# the macros are 2.5 times denser than the spine's and 0.216 um wide. The grid
# covers the macros alone, since straps in a halo overflowed M2 in the strips
# above and below them. SIGN_M5_NARROW gives the westmost macros 0.12 um
# straps instead; with the west one so, its drop was the top's worst.
set narrow_count [setting SIGN_M5_NARROW 0]
set sign_insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [instances_of $sign_macro]]
set sign_grids [dict create narrow {} wide {}]
foreach inst $sign_insts {
  dict lappend sign_grids [expr {[incr rank] <= $narrow_count ? "narrow" : "wide"}] \
    [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]
}
foreach {name width} [list narrow 0.12 wide [setting SIGN_M5_WIDTH 0.216]] {
  if {![llength [dict get $sign_grids $name]]} continue
  define_pdn_grid -macro -instances [dict get $sign_grids $name] -name sign_$name -voltage_domains CORE -halo [lrepeat 4 [setting SIGN_HALO 0]]
  add_pdn_stripe -grid sign_$name -layer M5 -width $width -spacing 0.072 -pitch 0.864 -offset 0.3 -nets {VDD VSS}
  add_pdn_connect -grid sign_$name -layers {M4 M5}
  add_pdn_connect -grid sign_$name -layers {M5 M6}
}

pdngen -dont_add_pins

# Bumps at a 50 um pitch, centred on the die and the spine
# The spine's row holds VDD bumps alone, so that every concentration of the
# spine's current (the sign buffer, the port registers, the clock buffers)
# has a VDD bump within 25 um. The rows over the lanes next to the spine are
# VSS, 50 um from every spine cell, and the lanes' outer rows alternate VDD_S
# and VSS. A bump is a supply pin made of the M9 straps under it, so the grid
# is fed over the bump's width, half the pitch.
set bump_pitch [setting BUMP_PITCH 50.0]
set bump_size [setting BUMP_SIZE 25.0]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {($lane_height + $spine_top) / 2}]
set first_column [expr {-int(($centre_x - $bump_pitch / 2 - $bump_size / 2) / $bump_pitch) - 1}]
set first_row [expr {-int(($centre_y - $bump_size / 2) / $bump_pitch)}]
# Spine columns (counted from the die's centre line, east positive from 0)
# whose bump is VSS rather than VDD
set spine_vss_columns [setting SPINE_VSS_BUMPS {}]
set bumps {}
for {set column $first_column} {$centre_x + ($column + 0.5) * $bump_pitch + $bump_size / 2 <= $die_width} {incr column} {
  for {set row $first_row} {$centre_y + $row * $bump_pitch + $bump_size / 2 <= $die_height} {incr row} {
    set x [expr {$centre_x + ($column + 0.5) * $bump_pitch}]
    set y [expr {$centre_y + $row * $bump_pitch}]
    set band [band_of [expr {$y - $bump_size / 2}] [expr {$y + $bump_size / 2}]]
    set half [expr {$column >= 0 ? $column : -$column - 1}]
    switch -- [expr {abs($row)}] {
      0 { set net [expr {$column in $spine_vss_columns ? "VSS" : "VDD"}] }
      1 { set net VSS }
      2 { set net VDD_S }
      default { set net [expr {($half + abs($row)) % 2 ? "VSS" : [power_net $band]}] }
    }
    if {$band ne "spine" && $net eq "VDD"} { error "pdn: a VDD bump at ($x, $y) lies outside the spine" }
    lappend bumps [list $net $x $y]
  }
}
foreach net {VDD VDD_S VSS} {
  set port [odb::dbBTerm_create [$block findNet $net] $net]
  $port setIoType INOUT
  $port setSigType [[$block findNet $net] getSigType]
}
set m9 [$tech findLayer M9]
set count [dict create VDD 0 VDD_S 0 VSS 0]
foreach bump $bumps {
  lassign $bump net x y
  set pin [odb::dbBPin_create [$block findBTerm $net]]
  set footprint [list [dbu [expr {$x - $bump_size / 2}]] [dbu [expr {$y - $bump_size / 2}]] \
    [dbu [expr {$x + $bump_size / 2}]] [dbu [expr {$y + $bump_size / 2}]]]
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      if {[$box xMin] < [lindex $footprint 0] || [$box xMax] > [lindex $footprint 2]} continue
      if {[$box yMax] < [lindex $footprint 3] || [$box yMin] > [lindex $footprint 1]} continue
      odb::dbBox_create $pin $m9 [$box xMin] [lindex $footprint 1] [$box xMax] [lindex $footprint 3]
    }
  }
  $pin setPlacementStatus FIRM
  dict incr count $net
}
puts "pdn: bumps [dict get $count VDD] VDD, [dict get $count VDD_S] VDD_S, [dict get $count VSS] VSS"
set bump_file [open $results/bumps.csv w]
puts $bump_file "net,x_um,y_um,size_um"
foreach bump $bumps { puts $bump_file "[join $bump ,],$bump_size" }
close $bump_file

# Check that every supply net is one piece
foreach net {VDD VDD_S VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $results/pdn.odb
write_def $results/pdn.def
puts "pdn: done"
