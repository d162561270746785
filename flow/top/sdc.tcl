# The top's constraints of each mode, written out with the clock tree's
# reference pins resolved, for chip integration

set from_stage final
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
set ::clock_tree_built 1
read_spef $results/final_ss.spef
foreach mode {shaped bypass shift capture} {
  read_top_constraints $mode
  write_sdc -digits 3 $::env(VIEWS_DIR)/ess_top_$mode.sdc
  puts "sdc: $::env(VIEWS_DIR)/ess_top_$mode.sdc"
}
