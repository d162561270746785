# The lane's constraints of each mode, written out with the clock tree's
# reference pins resolved, for chip integration

source [file dirname [info script]]/settings.tcl
set out $::env(LANE_DIR)
read_db $out/final.odb
set lane_corners {ss}
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_spef $out/final_ss.spef
foreach mode {shaped shift capture} {
  read_lane_constraints $mode
  write_sdc -digits 3 $::env(VIEWS_DIR)/ess_lane_$mode.sdc
  puts "sdc: $::env(VIEWS_DIR)/ess_lane_$mode.sdc"
}
