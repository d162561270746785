# Top picture from a DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

# Draw the cell density in the spine and channels; the grid would cover it
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
  if {$layer ni $::env(PICTURE_LAYERS)} { lappend hidden -display_option [list Layers/$layer false] }
}
# A routed picture shows the wires of the shown layers and no fill;
# a placed one the cell density.
if {[info exists ::env(PICTURE_ROUTED)]} {
  lappend hidden -display_option {{Instances/Physical/Fill cell} false}
} else {
  lappend hidden -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
