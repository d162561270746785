# Timing libraries and wire values

foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }

proc read_lane_constraints {mode} {
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(LANE_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}
