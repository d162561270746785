# Top-level setup shared by the stages

set platform $::env(PLATFORM_DIR)
set results $::env(TOP_DIR)
set sign_macro fakeregfile_64x64
file mkdir $results

# Read the kit and the macros, or the previous stage's database
if {$from_stage eq ""} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) { read_lef $lef }
  read_lef $platform/lef/$sign_macro.lef
  read_lef $::env(LANE_LEF)
} else {
  read_db $results/$from_stage.odb
}

# Read the slow corner, and the fast one where a stage asks for it, cells
# first so that they set the units
# The sign macros have one view, which every corner reads and the constraints
# derate. The lane has a view a corner, or its slow view stands for both.
if {![info exists top_corners]} { set top_corners {ss} }
set lane_libs [dict create ss $::env(LANE_LIB) \
  tt [expr {[info exists ::env(LANE_LIB_TT)] ? $::env(LANE_LIB_TT) : $::env(LANE_LIB)}] \
  ff [expr {[info exists ::env(LANE_LIB_FF)] ? $::env(LANE_LIB_FF) : $::env(LANE_LIB)}]]
if {$top_corners eq {ss}} {
  foreach lib $::env(CELL_LIBS) { read_liberty $lib }
  read_liberty $platform/lib/NLDM/$sign_macro.lib
  read_liberty $::env(LANE_LIB)
} else {
  define_corners {*}$top_corners
  foreach corner $top_corners {
    set cell_libs $::env([dict get {ss CELL_LIBS tt TYP_CELL_LIBS ff FAST_CELL_LIBS} $corner])
    foreach lib [concat $cell_libs $platform/lib/NLDM/$sign_macro.lib [dict get $lane_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Find instances of a master
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc microns {dbu} { expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])} }
proc dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }

# Work out the outline from the lane, the channel and the spine
set site_width 0.054
set row_height 0.27
set lane_master [[ord::get_db] findMaster ess_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set channel_limit [expr {[info exists ::env(CHANNEL_WIDTH)] ? $::env(CHANNEL_WIDTH) : 12.0}]
set spine_target [expr {[info exists ::env(SPINE_HEIGHT)] ? $::env(SPINE_HEIGHT) : 50.0}]

# East lanes start on the spine's 2.16 um strap pitch, no further than the
# channel limit. The pitch is a whole number of sites and of M5 tracks, so the
# lanes' M5 pins meet the top's tracks and keep clear of its M5 straps, as they
# do of the lane's own.
set grid_pitch 2.16
set east_x [expr {floor(($lane_width + $channel_limit) / $grid_pitch + 1e-6) * $grid_pitch}]
set channel_width [expr {$east_x - $lane_width}]
set spine_bottom [expr {ceil($lane_height / $row_height - 1e-6) * $row_height}]
set spine_height [expr {round($spine_target / $row_height) * $row_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set die_width [expr {$east_x + $lane_width}]
set die_height [expr {$spine_top + $lane_height}]
