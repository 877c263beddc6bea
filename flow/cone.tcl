# shared by the ECO stages

proc placement_status {} {
    set status [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set status [$inst getName] [$inst getPlacementStatus]
    }
    return $status
}

# Every start cell is locked while the new and resized cells are legalized, and gets its status back after.
proc legalize_new_cells {start_status} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]] && [$inst isPlaced]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setPlacementStatus [dict get $start_status $name]
        }
    }
    check_placement
}

proc route_and_fill {drc_report} {
    detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $::env(ROUTE_SIGNAL_LAYERS) -] 0] \
        -top_routing_layer [lindex [split $::env(ROUTE_SIGNAL_LAYERS) -] 1] -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}
