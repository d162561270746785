# Timing libraries and wire values

# read one corner alone, or define every corner that a stage asks for
# The tables have a typical view only, so every corner reads the same file,
# and the constraints derate it.
if {![info exists lane_corners]} { set lane_corners {ss} }
set lane_corner_libs {ss CELL_LIBS tt TYP_CELL_LIBS ff FAST_CELL_LIBS}
if {[llength $lane_corners] == 1} {
    set cell_libs $::env([dict get $lane_corner_libs $lane_corners])
    foreach lib [concat $cell_libs $::env(MACRO_LIBS)] { read_liberty $lib }
} else {
    define_corners {*}$lane_corners
    foreach corner $lane_corners {
        set cell_libs $::env([dict get $lane_corner_libs $corner])
        foreach lib [concat $cell_libs $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
    }
}

proc read_lane_constraints {mode} {
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(LANE_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
}
