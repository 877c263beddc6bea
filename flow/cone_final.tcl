source flow/setup.tcl
source flow/backend.tcl
source flow/cone.tcl
set ::clock_tree_built 1
open_stage cone_insert
run_hook routed_timing
clock_tree_wires

set stage cone_final
set folder $build_dir/$stage
file mkdir $folder
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

proc func_figures {spef} {
    read_parasitics $spef
    return [timing_figures]
}

proc misses {figures} {
    set found {}
    dict for {key value} $figures {
        if {[string match *wns* $key] && $value < 0} {
            lappend found $key
        }
    }
    return $found
}

# timing after the insertion
set before [func_figures $build_dir/cone_insert/cone_insert.spef]
set repaired 0

# repair
# Only a miss is repaired, on extracted wires, with every start cell locked so that new buffers take free
# sites. The routes are then mended incrementally and the fill put back.
if {[llength [misses $before]] > 0} {
    puts "repairing [misses $before]"
    set start_status [placement_status]
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_hold $::env(ECO_HOLD_MARGIN)
    legalize_new_cells $start_status
    global_route -end_incremental
    route_and_fill $folder/drc.rpt
    set repaired 1
}

# outputs
set layout $::env(ECO_LAYOUT)
file mkdir $layout
write_db $layout/final.odb
write_def $layout/final.def
write_verilog -remove_cells $::env(TAP_CELL) $layout/final.v
extract_routed $layout/final.def $layout/final.slow.spef
file copy -force $layout/final.slow.spef $layout/final.fast.spef
set after [func_figures $layout/final.slow.spef]

# reports
timing_reports $stage
report_to $stage cone_setup {report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells $::env(ECO_PREFIX)*]] -group_path_count 10 -digits 1}
report_to $stage cone_hold {report_checks -path_delay min -corner fast -through [get_pins -of_objects [get_cells $::env(ECO_PREFIX)*]] -group_path_count 10 -digits 1}
report_to $stage placement {check_placement -verbose}
set figures [dict create repaired $repaired]
dict for {key value} $before {
    dict set figures before_$key $value
}
set figures [dict merge $figures $after]
if {$repaired} {
    set channel [open $folder/drc.rpt]
    dict set figures drc [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
dict set figures antenna [check_antennas -report_file $folder/antenna.rpt]
set figures [dict merge $figures [design_figures]]

# shift mode
# Timed last and as a mode of its own, as in the base flow. The ECO adds no scan path, so a shift-mode miss
# is not repaired here and stops the stage.
read_sdc -mode shift constraints/shift.sdc
read_parasitics $layout/final.slow.spef
set shift [timing_figures]
dict for {key value} $shift {
    dict set figures shift_$key $value
}
report_to $stage shift_hold {report_checks -path_delay min -corner fast -group_path_count 20 -digits 1}
write_figures $stage $figures
write_db $folder/$stage.odb
if {[llength [misses [dict merge $after $shift]]] > 0} {
    fail "timing misses after the repair: [misses [dict merge $after $shift]]"
}
