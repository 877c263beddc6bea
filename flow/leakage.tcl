source flow/setup.tcl
source flow/backend.tcl
set ::clock_tree_built 1
open_stage route
read_rvt_cells
run_hook routed_timing
clock_tree_wires

set stage leakage
set folder $build_dir/$stage
file mkdir $folder
set block [ord::get_db_block]

# parasitics of the routed wires
extract_routed $build_dir/route/route.def $folder/route.spef
read_parasitics $folder/route.spef
report_to $stage power_before {report_power -corner slow -digits 4}
set before [timing_figures]

# clock network
# The tree's buffers and gates keep their threshold, so that the skew that the tree builder balanced stays.
proc clock_network_insts {} {
    set found [dict create]
    set frontier {}
    foreach port {clk ring_clk} {
        lappend frontier [[[ord::get_db_block] findBTerm $port] getNet]
    }
    while {[llength $frontier] > 0} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|HB)} $master_name] && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            if {[dict exists $found [$inst getName]]} {
                continue
            }
            dict set found [$inst getName] 1
            if {$output ne "NULL"} {
                lappend frontier $output
            }
        }
    }
    return $found
}

# candidates
# Every logic cell and register off the clock network may take a higher threshold: SLVT moves to LVT and LVT
# to RVT. The spares keep their masters for later metal-only changes, cells that synthesis marked dont_touch
# keep theirs, and the physical cells have no leakage in the libraries.
set clock_insts [clock_network_insts]
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master isFiller] || [$inst isDoNotTouch] || [dict exists $clock_insts $name]} {
        continue
    }
    if {[regexp {^(DECAP|TAPCELL|TIE|ICG)} [$master getName]] || [string match spare_* $name]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L)$} [$master getName]]} {
        lappend candidates $inst
    }
}
puts "leakage: [llength $candidates] candidates, [dict size $clock_insts] clock network cells kept"

proc higher_threshold {master_name} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master_name -> base]} {
        return ${base}_ASAP7_75t_L
    }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
        return ${base}_ASAP7_75t_R
    }
    return ""
}

proc worst_setup_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Each swap is remembered, so that a swap on a path that then misses can be taken back one step at a time.
set history [dict create]

proc swap_to {inst master_name} {
    if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
        return 0
    }
    dict lappend ::history [$inst getName] [[$inst getMaster] getName]
    replace_cell [$inst getName] $master_name
    return 1
}

proc take_back {name} {
    if {![dict exists $::history $name] || [llength [dict get $::history $name]] == 0} {
        return 0
    }
    set masters [dict get $::history $name]
    dict set ::history $name [lrange $masters 0 end-1]
    replace_cell $name [lindex $masters end]
    return 1
}

# The database keeps a cell's name with its brackets and slashes escaped, as the netlist wrote it, and the
# timer gives it unescaped.
proc db_name {cell} {
    return [[sta::sta_to_db_inst $cell] getName]
}

proc path_insts {path} {
    set names {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        lappend names [db_name [get_cells -of_objects $pin]]
    }
    return [lsort -unique $names]
}

# Each call of the finder names the cells to take back, until a call finds none whose swap is left.
proc take_back_until_settled {finder} {
    set total 0
    while {1} {
        set taken 0
        foreach name [uplevel #0 $finder] {
            incr taken [take_back $name]
        }
        incr total $taken
        if {$taken == 0} {
            return $total
        }
    }
}

# the cells of every path under the floor
proc missing_path_insts {side corner floor} {
    set names {}
    set paths [find_timing_paths -path_delay $side -corner $corner -slack_max $floor \
        -group_path_count 5000 -endpoint_path_count 1]
    foreach path $paths {
        lappend names {*}[path_insts $path]
    }
    return $names
}

# the driver and the cell of every pin over its slew or capacitance limit
proc limit_violator_insts {} {
    set names {}
    set text [capture {report_check_types -max_slew -max_capacitance -violators}]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            lappend names [db_name [get_cells -of_objects $driver]]
        }
        lappend names [db_name [get_cells -of_objects $pin]]
    }
    return $names
}

# passes
# A cell moves only when its worst setup slack exceeds the pass's threshold, which falls pass by pass, and
# every path that then misses a floor takes its swaps back before the next pass. A swapped register also
# loads its clock net differently, which moves the clock's arrival at its neighbours, and a path that
# misses for that reason holds no swap to take back. The last passes therefore move logic cells alone, and
# a pass that still leaves a miss is taken back whole and ends the passes.
set setup_floor $::env(LEAKAGE_SETUP_FLOOR)
set hold_floor $::env(LEAKAGE_HOLD_FLOOR)

proc run_pass {threshold registers} {
    set pass [dict create]
    foreach inst $::candidates {
        set master_name [[$inst getMaster] getName]
        if {!$registers && [regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
            continue
        }
        set next [higher_threshold $master_name]
        if {$next ne "" && [worst_setup_slack $inst] > $threshold && [swap_to $inst $next]} {
            dict set pass [$inst getName] $master_name
        }
    }
    set back [take_back_until_settled [list missing_path_insts max slow $::setup_floor]]
    incr back [take_back_until_settled [list missing_path_insts min fast $::hold_floor]]
    incr back [take_back_until_settled limit_violator_insts]
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    puts "leakage: threshold $threshold ps, registers $registers, [dict size $pass] moved, $back taken back,\
        setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    if {$setup >= $::setup_floor && $hold >= $::hold_floor} {
        return 0
    }
    set undone 0
    dict for {name master_name} $pass {
        if {[[[$::block findInst $name] getMaster] getName] ne $master_name} {
            incr undone [take_back $name]
        }
    }
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    puts "leakage: threshold $threshold ps taken back whole ($undone cells),\
        setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    return 1
}

foreach threshold $::env(LEAKAGE_THRESHOLDS) {
    if {[run_pass $threshold 1]} {
        break
    }
}
foreach threshold $::env(LEAKAGE_LOGIC_THRESHOLDS) {
    if {[run_pass $threshold 0]} {
        break
    }
}

# figures on the swapped cells
set counts [dict create]
dict for {name masters} $history {
    if {[llength $masters] == 0} {
        continue
    }
    set current [[[$block findInst $name] getMaster] getName]
    regexp {_ASAP7_75t_(\w+)$} [lindex $masters 0] -> from
    regexp {_ASAP7_75t_(\w+)$} $current -> to
    dict incr counts "swapped_${from}_to_$to"
}
report_to $stage limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_to $stage power {report_power -corner slow -digits 4}
run_hook leakage
save_stage $stage

set figures [dict create]
dict for {key value} $before {
    dict set figures before_$key $value
}
set figures [dict merge $figures [timing_figures] $counts [design_figures]]
write_figures $stage $figures
