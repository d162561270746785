# Constraints of one mode, written out with the reference pins resolved

# Each mode is read in a session of its own. read_sdc adds to what an
# earlier mode set, so a second mode in the same session keeps the first
# mode's clocks and false paths.
set level $::env(VIEWS_LEVEL)
set mode $::env(VIEWS_MODE)

# read the final database and the slow corner's parasitics, the flow's own
# for the lane and the sign-off's for the top (VIEWS_SPEF)
switch -- $level {
  ess_lane {
    source [file dirname [info script]]/lane/settings.tcl
    read_db $::env(LANE_DIR)/final.odb
    set lane_corners {ss}
    source [file dirname [info script]]/lane/libraries.tcl
    set ::clock_tree_built 1
    read_spef $::env(VIEWS_SPEF)
    read_lane_constraints $mode
  }
  ess_top {
    set from_stage final
    source [file dirname [info script]]/top/common.tcl
    source [file dirname [info script]]/top/timing.tcl
    set ::clock_tree_built 1
    read_spef $::env(VIEWS_SPEF)
    read_top_constraints $mode
  }
  default {
    error "views-sdc: no level $level"
  }
}

write_sdc -digits 3 $::env(VIEWS_DIR)/${level}_$mode.sdc
puts "sdc: $::env(VIEWS_DIR)/${level}_$mode.sdc"
