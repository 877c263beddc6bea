source flow/setup.tcl
source flow/backend.tcl
set ::clock_tree_built 1
open_stage cts
clock_tree_wires

set block [ord::get_db_block]

# layers
# M1 carries only the cells' pins, so routing starts on M2. M8 and M9 belong to the grid.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# An overflow stops the stage here, and the congestion report names the crowded gcells.
set folder $build_dir/route
global_route -verbose -congestion_report_file $folder/congestion.rpt -guide_file $folder/route.guide
estimate_parasitics -global_routing
timing_reports route_global
write_figures route [dict merge [timing_figures] [design_figures]]
file rename -force $folder/figures.tcl $folder/global_figures.tcl

# repair on global routes
global_route -start_incremental
repair_modes -global_routing
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $folder/congestion_repair.rpt
estimate_parasitics -global_routing
report_to route global_setup {report_checks -path_delay max -corner slow -group_path_count 20 -digits 1}
set figures [dict merge [timing_figures] [design_figures]]
set figures [dict merge $figures [shift_hold_figures -global_routing]]
read_constraints
clock_tree_wires

# fill
# Fill goes in ahead of the detailed route, so that the router sees the metal of the decap cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# antennas
set antenna_violations [check_antennas -report_file $folder/antenna_global.rpt]
dict set figures antenna_global $antenna_violations

# detailed route
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer [lindex [split $::env(ROUTE_SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(ROUTE_SIGNAL_LAYERS) -] 1] -verbose 1
dict set figures antenna_routed [check_antennas -report_file $folder/antenna.rpt]
set channel [open $folder/drc.rpt]
dict set figures drc [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

run_hook route
write_figures route $figures
save_stage route
