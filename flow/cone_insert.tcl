source flow/setup.tcl
source flow/backend.tcl
source flow/cone.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
run_hook routed_timing
clock_tree_wires

set stage cone_insert
set folder $build_dir/$stage
file mkdir $folder
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source $::env(ECO_CONE)

# start state
set start_status [placement_status]
remove_fillers
global_route -start_incremental

# boundary nets
# The cone's inputs are register outputs, found by the register's name, which synthesis keeps.
set touched {}
set boundary_net [dict create]
foreach entry $cone_boundary {
    lassign $entry synth_net kind owner pin
    if {$kind ne "pin"} {
        fail "cone input $synth_net is a $kind, not a register pin"
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
        fail "no register $owner in the layout"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "$owner/$pin drives no net in the layout"
    }
    dict set boundary_net $synth_net $net
    lappend touched $net
}

# cone cells and nets
set new_insts {}
set internal_net [dict create]
foreach entry $cone_cells {
    lassign $entry name master_name synth_name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name for $synth_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        fail "the layout already holds an instance $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
    foreach {pin net_name kind} $connections {
        if {$kind eq "internal"} {
            if {![dict exists $internal_net $net_name]} {
                if {[$block findNet $net_name] ne "NULL"} {
                    fail "the layout already holds a net $net_name"
                }
                dict set internal_net $net_name [odb::dbNet_create $block $net_name]
            }
            set net [dict get $internal_net $net_name]
        } else {
            set net [dict get $boundary_net $net_name]
        }
        [$inst findITerm $pin] connect $net
    }
}
global_connect

# changed register
# The step takes a register whose input was held by a tie cell alone, which is dead once the cone drives it.
# A register with logic of its own ahead of it needs that logic swept first, which this step does not do.
set register [$block findInst $cone_register]
if {$register eq "NULL"} {
    fail "no register $cone_register in the layout"
}
set data_pin [$register findITerm D]
set old_net [$data_pin getNet]
set tie [driver_of $old_net]
if {$tie eq "" || ![string match TIELO* [[[$tie getInst] getMaster] getName]] || [load_count $old_net] != 1} {
    fail "the input of $cone_register is not a tie cell's alone"
}
set tie_name [[$tie getInst] getName]
$data_pin disconnect
$data_pin connect [dict get $internal_net $cone_root_net]
odb::dbInst_destroy [$tie getInst]
odb::dbNet_destroy $old_net
puts "removed $tie_name, the tie cell of $cone_register"

# placement
# Each new cell starts at the mean of the placed cells it connects to, in waves from the registers inward,
# and is then legalized into free sites with every start cell locked.
proc neighbour_mean {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[$neighbour getName] eq [$inst getName] || ![$neighbour isPlaced]} {
                continue
            }
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set pending $new_insts
while {[llength $pending] > 0} {
    set waiting {}
    set wave {}
    foreach inst $pending {
        set location [neighbour_mean $inst]
        if {$location eq ""} {
            lappend waiting $inst
        } else {
            lappend wave $inst $location
        }
    }
    if {[llength $wave] == 0} {
        fail "[llength $waiting] new cells have no placed neighbour"
    }
    foreach {inst location} $wave {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    set pending $waiting
}
legalize_new_cells $start_status

# routing
# The nets that gained pins lose their wires, so that they are routed again with the new loads.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $folder/congestion.rpt
route_and_fill $folder/drc.rpt
save_stage $stage

# figures on fresh parasitics
extract_routed $folder/$stage.def $folder/$stage.spef
read_parasitics $folder/$stage.spef
report_to $stage setup {report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells $::env(ECO_PREFIX)*]] -group_path_count 10 -digits 1}
report_to $stage hold {report_checks -path_delay min -corner fast -through [get_pins -of_objects [get_cells $::env(ECO_PREFIX)*]] -group_path_count 10 -digits 1}
set figures [timing_figures]
dict set figures cone_cells [llength $new_insts]
dict set figures boundary_nets [llength $touched]
set channel [open $folder/drc.rpt]
dict set figures drc [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
dict set figures antenna [check_antennas -report_file $folder/antenna.rpt]
set figures [dict merge $figures [design_figures]]
write_figures $stage $figures
