source flow/setup.tcl
source flow/backend.tcl
set ::clock_tree_built 1
read_db $::env(METAL_START)
read_constraints
run_hook routed_timing
clock_tree_wires

set stage metal_route
set folder $build_dir/$stage
file mkdir $folder
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set layers [split $::env(ROUTE_SIGNAL_LAYERS) -]

# edits
# The session is opened ahead of the edits, so that only the nets whose pins change are routed again.
# The edited netlist must be the one that the equivalence proved before this stage.
follow_edits
source $::env(METAL_EDITS)
set touched [lsort -unique $::patch_nets]
write_verilog -remove_cells $::env(TAP_CELL) $folder/edited.v
if {[catch {exec cmp -s $folder/edited.v $::env(METAL_PROVED)}]} {
    fail "the edited netlist differs from the proved $::env(METAL_PROVED)"
}

# routing
# Every cell and fill cell stays where it is, and no repair runs.
set result [follow_edits -detailed -route_args [list -bottom_routing_layer [lindex $layers 0] \
    -top_routing_layer [lindex $layers 1] -output_drc $folder/drc.rpt]]
global_route -end_incremental
puts "$stage: follow_edits $result"
set open_faults [check_wiring]

# outputs
set layout $::env(METAL_LAYOUT)
file mkdir $layout
write_db $layout/final.odb
write_def $layout/final.def
write_verilog -remove_cells $::env(TAP_CELL) $layout/final.v
extract_routed $layout/final.def $layout/final.slow.spef
file copy -force $layout/final.slow.spef $layout/final.fast.spef
read_parasitics $layout/final.slow.spef
read_constraints
read_parasitics $layout/final.slow.spef

# reports
set new_pins [get_pins -of_objects [get_cells [lmap line [split [string trim [exec cut -f1 $::env(METAL_USED)]] \n] {
    if {$line eq "spare"} continue
    set line
}]]]
timing_reports $stage
report_to $stage patch_setup [list report_checks -path_delay max -corner slow -through $new_pins -group_path_count 10 -digits 1]
report_to $stage patch_hold [list report_checks -path_delay min -corner fast -through $new_pins -group_path_count 10 -digits 1]
report_to $stage placement {check_placement -verbose}
set figures [timing_figures]
dict set figures touched_nets [llength $touched]
dict set figures wiring_faults $open_faults
set channel [open $folder/drc.rpt]
dict set figures drc [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
dict set figures antenna [check_antennas -report_file $folder/antenna.rpt]
set figures [dict merge $figures [design_figures]]

# shift mode
read_sdc -mode shift constraints/shift.sdc
read_parasitics $layout/final.slow.spef
dict for {key value} [timing_figures] {
    dict set figures shift_$key $value
}
report_to $stage shift_hold {report_checks -path_delay min -corner fast -group_path_count 20 -digits 1}
write_figures $stage $figures
