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

# Read the slow corner, cells first so that they set the units
foreach lib $::env(CELL_LIBS) { read_liberty $lib }
read_liberty $platform/lib/NLDM/$sign_macro.lib
read_liberty $::env(LANE_LIB)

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

# East lanes start on a site boundary no further than the channel limit, so the channel never widens.
set east_x [expr {floor(($lane_width + $channel_limit) / $site_width + 1e-6) * $site_width}]
set channel_width [expr {$east_x - $lane_width}]
set spine_bottom [expr {ceil($lane_height / $row_height - 1e-6) * $row_height}]
set spine_height [expr {round($spine_target / $row_height) * $row_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set die_width [expr {$east_x + $lane_width}]
set die_height [expr {$spine_top + $lane_height}]
