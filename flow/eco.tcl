source flow/setup.tcl
source flow/backend.tcl
set ::clock_tree_built 1
open_stage leakage
run_hook routed_timing
clock_tree_wires

set stage eco
set folder $build_dir/$stage
file mkdir $folder
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# parasitics of the routed wires
extract_routed $build_dir/leakage/leakage.def $folder/leakage.spef
read_parasitics $folder/leakage.spef

# shift constraints alone
# Read over the functional constraints, as the earlier stages do, the shift constraints inherit the
# functional exceptions between the clocks and from the reset ports. Read as a mode of their own, they
# replace the functional set. The parasitics are read again afterwards, as the sign-off does.
read_sdc -mode shift constraints/shift.sdc
read_parasitics $folder/leakage.spef
report_to $stage shift_hold_before {report_checks -path_delay min -corner fast -group_path_count 10 -digits 1}
set before [timing_figures]

# hold patch
# Only the misses are mended, so the margin is small.
remove_fillers
global_route -start_incremental
repair_hold $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer [lindex [split $::env(ROUTE_SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(ROUTE_SIGNAL_LAYERS) -] 1] -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
run_hook eco
save_stage $stage

# figures on fresh parasitics
extract_routed $folder/$stage.def $folder/$stage.spef
read_parasitics $folder/$stage.spef
report_to $stage shift_hold {report_checks -path_delay min -corner fast -group_path_count 10 -digits 1}
set figures [dict create]
dict for {key value} $before {
    dict set figures shift_before_$key $value
}
dict for {key value} [timing_figures] {
    dict set figures shift_$key $value
}
set channel [open $folder/drc.rpt]
dict set figures drc [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set figures [dict merge $figures [design_figures]]
write_figures $stage $figures
