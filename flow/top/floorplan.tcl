# Top floorplan

set from_stage ""
source [file dirname [info script]]/common.tcl

read_verilog $::env(TOP_NETLIST)
link_design ess_top
read_sdc $::env(TOP_SDC)

# Make the die and the rows
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, lanes %.3f x %.3f um, channel %.3f um, spine %.3f um from y = %.3f" \
  $die_width $die_height $lane_width $lane_height $channel_width $spine_height $spine_bottom]

# Place the lanes: upper ones as drawn, lower ones mirrored so that every pin edge faces the spine.
# setLocation takes the lower left corner of the mirrored outline.
set lanes [instances_of ess_lane]
if {[llength $lanes] != 4} { error "expected four lane instances, found [llength $lanes]" }
set lane_sites [list \
  [list 0 $spine_top R0] [list $east_x $spine_top R0] \
  [list 0 0 MX] [list $east_x 0 MX]]
foreach inst $lanes site $lane_sites {
  lassign $site x y orient
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts "[$inst getName] at ($x, $y) $orient"
}

# Place the sign buffer at the spine's east end, where the through traffic thins
# out, with the pins facing west to the sign bits and the merge
set sign_macros [instances_of $sign_macro]
set sign_master [[ord::get_db] findMaster $sign_macro]
set sign_height [microns [$sign_master getHeight]]
# Each macro blocks M2 to M4 over 28 um of the spine, so beside it the through
# traffic has M6 and the strips above and below. At 0.45 of the lane width the
# first macro stood where that traffic is heaviest and overflowed M2, M4 and M6.
# The corners sit on the 2.16 um grid, where the M4 pins fall on tracks, and
# the west edge, where the pins are, halfway between two pairs of M5 straps.
set sign_pitch [expr {13 * $grid_pitch}]
set sign_x [expr {floor(($east_x + 0.70 * $lane_width) / $grid_pitch) * $grid_pitch + $grid_pitch / 2}]
# Stand them near the north lanes. The south lanes' last channel has its
# pins below them, and the east port and the realignment fill the lower half
# there: with the macros 10 rows above the middle, the 14 um strip below them
# overflowed on M2 and M4. A gap of 1.4 um above them overflowed on M2 as
# well, and with no gap their M4 obstruction stands too close to the lanes',
# so they stand 3.6 um below the lanes, which leaves 18 um below.
set sign_y [expr {floor(($spine_top - 3.0 - $sign_height) / $grid_pitch) * $grid_pitch}]
foreach inst $sign_macros {
  $inst setOrient R0
  $inst setLocation [dbu $sign_x] [dbu $sign_y]
  $inst setPlacementStatus FIRM
  puts "[$inst getName] at ($sign_x, $sign_y) R0"
  set sign_x [expr {$sign_x + $sign_pitch}]
}

# Keep the logic out of the channels between the lanes; repair and the clock
# tree may still put repeaters there, since the blockages are soft
set block [ord::get_db_block]
foreach {low high} [list 0 $lane_height $spine_top $die_height] {
  set channel [odb::dbBlockage_create $block [dbu $lane_width] [dbu $low] [dbu $east_x] [dbu $high]]
  $channel setSoft
}

# Cut the rows around the macros and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

write_db $results/floorplan.odb
puts "floorplan: done"
