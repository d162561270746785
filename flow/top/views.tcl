# Top timing views and abstract for chip integration

# Each corner and mode is written in a session of its own, as for the lane:
# with several corners loaded, the model would take the slow corner's
# clock-to-output into the fast view, and a second mode's constraints would
# add to the first's.
set from_stage final
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
# The shared setup reads one corner's cells and lane view from CELL_LIBS and
# LANE_LIB, which name this corner's here. The test modes take the lane's
# view of the same mode, so that the arcs through a lane (the lane resets
# follow rst_n in test mode) are those of that mode.
set top_corners {ss}
set ::env(LANE_LIB) $::env(VIEWS_LANE_LIB)
set ::env(CELL_LIBS) $::env([dict get {ss CELL_LIBS tt TYP_CELL_LIBS ff FAST_CELL_LIBS} $corner])
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
set ::clock_tree_built 1
set out $::env(VIEWS_DIR)

# Read the constraints without their input drivers, which the model would
# otherwise count into every arc from a port once more at the chip.
rename set_driving_cell top_set_driving_cell
proc set_driving_cell {args} {}
read_top_constraints $mode
rename set_driving_cell {}
rename top_set_driving_cell set_driving_cell

# Take the sign-off's own extraction of the final layout, so that the views
# time the top as its sign-off does.
read_spef $::env(VIEWS_SPEF)

set name [expr {$mode eq "shaped" ? "ess_top_$corner" : "ess_top_${mode}_$corner"}]
write_timing_model -library_name $name -cell_name ess_top $out/$name.lib
puts "views: $out/$name.lib from final with $::env(VIEWS_SPEF)"
if {$corner ne "ss" || $mode ne "shaped"} { exit }

write_abstract_lef -bloat_occupied_layers $out/ess_top_abstract.lef
puts "views: $out/ess_top_abstract.lef from final"
