# Timing libraries and wire values

# read the slow corner, and the fast one where a stage asks for it
# The tables have a typical view only, so both corners read the same file,
# and the constraints derate it.
if {![info exists lane_corners]} { set lane_corners {ss} }
if {$lane_corners eq {ss}} {
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
} else {
    define_corners {*}$lane_corners
    foreach corner $lane_corners {
        set cell_libs [expr {$corner eq "ff" ? $::env(FAST_CELL_LIBS) : $::env(CELL_LIBS)}]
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
