# Top timing views and abstract for chip integration

# Each corner is written in a session of its own, as for the lane: with
# several corners loaded, the model would take the slow corner's
# clock-to-output into the fast view.
set from_stage final
set corner $::env(VIEWS_CORNER)
# The shared setup reads one corner's cells and lane view from CELL_LIBS and
# LANE_LIB, which name this corner's here.
set top_corners {ss}
set ::env(LANE_LIB) $::env(LANE_LIB_[string toupper $corner])
set ::env(CELL_LIBS) $::env([dict get {ss CELL_LIBS tt TYP_CELL_LIBS ff FAST_CELL_LIBS} $corner])
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
set ::clock_tree_built 1
set out $::env(VIEWS_DIR)

# Read the constraints without their input drivers, which the model would
# otherwise count into every arc from a port once more at the chip.
rename set_driving_cell top_set_driving_cell
proc set_driving_cell {args} {}
read_top_constraints shaped
rename set_driving_cell {}
rename top_set_driving_cell set_driving_cell

# Take the sign-off's own extraction of the final layout, so that the views
# time the top as its sign-off does.
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name ess_top_$corner -cell_name ess_top $out/ess_top_$corner.lib
puts "views: $out/ess_top_$corner.lib from final with $::env(VIEWS_SPEF)"
if {$corner ne "ss"} { exit }

write_abstract_lef -bloat_occupied_layers $out/ess_top_abstract.lef
puts "views: $out/ess_top_abstract.lef from final"
