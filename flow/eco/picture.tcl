# Picture of the ECO's changed region

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

proc read_names {path pattern} {
  set names {}
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[regexp $pattern $line -> name]} { dict set names $name 1 }
  }
  close $stream
  return $names
}

# keep the new cells, the macros and the new and rerouted wires alone
# The picture draws no highlight, so what the ECO left as it was is taken out.
set new [read_names $::env(ECO_PATCH) {^inst (\S+) }]
set rerouted [read_names $::env(ECO_REROUTED) {^(\S+)$}]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {[dict exists $new $name]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  } elseif {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
if {![llength $xs]} {
  puts "picture: FAIL no cell of $::env(ECO_PATCH) in $::env(PICTURE_DEF)"
  exit 1
}
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} {
    incr wires [expr {![$net isSpecial]}]
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# draw the new cells' box and a margin, without the grid's layers
set margin [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set area {}
foreach value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {
  lappend area [ord::dbu_to_microns $value]
}
set hidden {}
foreach layer {M7 M8 M9 Pad} { lappend hidden -display_option [list Layers/$layer false] }
foreach nets {Power Ground} { lappend hidden -display_option [list Nets/$nets false] }
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_PNG)
puts [format "picture: %s, %d new cells and %d new or rerouted nets in %.1f x %.1f um" $::env(PICTURE_PNG) \
  [dict size $new] $wires [expr {[lindex $area 2] - [lindex $area 0]}] [expr {[lindex $area 3] - [lindex $area 1]}]]
