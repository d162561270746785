# Functional patch of the base's routed top

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set results $::env(ECO_DIR)
source [file dirname [info script]]/apply.tcl

# apply the patch and compare the wrappers
set wrappers [read_wrappers $::env(ECO_WRAPPERS)]
set before [wrapper_instances $wrappers]
set touched [apply_patch $::env(ECO_PATCH)]
check_wrappers $before [wrapper_instances $wrappers]

# write the patched database and its netlist
write_db $results/patched.odb
write_verilog $results/patched.v
puts "eco: [llength $touched] nets touched, [llength [$block getInsts]] instances"
puts "eco: wrote $results/patched.odb and $results/patched.v"
