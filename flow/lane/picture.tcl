# Layout picture from a DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# draw the cell density over the macros, without rails and straps
# A routed lane is drawn with its signal wires instead, since the fill makes
# its density even.
set options {-display_option {Layers/M1 false} -display_option {Layers/M2 false}
             -display_option {Layers/M5 false} -display_option {Layers/M6 false}}
if {[info exists ::env(PICTURE_ROUTED)]} {
    lappend options -display_option {{Instances/Physical/Fill cell} false}
} else {
    lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
