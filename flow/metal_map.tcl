source flow/setup.tcl
source flow/backend.tcl
set ::clock_tree_built 1
read_db $::env(METAL_START)
read_constraints

set stage metal_map
source $::env(METAL_EDITS)
puts "$stage: [llength [lsort -unique $::patch_nets]] nets gain or lose a pin"
save_stage $stage
