source flow/setup.tcl
source flow/backend.tcl
open_stage place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chains $::env(SCAN_CHAINS)
set ring_chain $::env(SCAN_RING_CHAIN)

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        fail "net $name exists already"
    }
    return $net
}

proc new_inst {master_name name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        fail "instance $name exists already"
    }
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# scan flops by clock domain
set core_flops {}
set ring_flops {}
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        fail "scan flop [$inst getName] has no clock"
    }
    set key [$clock_net getName]
    if {![dict exists $domains $key]} {
        dict set domains $key [clock_source_port $clock_net]
    }
    lassign [centre $inst] x y
    switch -- [dict get $domains $key] {
        clk { lappend core_flops [list $x $y $inst] }
        ring_clk { lappend ring_flops [list $x $y $inst] }
        default { fail "scan flop [$inst getName] is clocked from neither clk nor ring_clk" }
    }
}
set flop_count [expr {[llength $core_flops] + [llength $ring_flops]}]
puts "stitch: [llength $core_flops] core flops, [llength $ring_flops] ring flops"
if {[llength $ring_flops] == 0} {
    fail "no ring-domain flop found"
}

# chain lengths
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$flop_count / $chains + ($chain < $flop_count % $chains ? 1 : 0)}]
}
if {[lindex $lengths $ring_chain] <= [llength $ring_flops]} {
    fail "the ring segment does not fit into chain $ring_chain"
}

# Each chain takes a vertical strip of the core flops, west to east, and runs through it in an even number
# of columns, up and down, so that it starts and ends at the south edge next to the scan ports.
set column_pitch [expr {2.2 * $dbu}]

proc snake {flops} {
    set flops [lsort -integer -index 0 $flops]
    set width [expr {[lindex $flops end 0] - [lindex $flops 0 0]}]
    set columns [expr {max(2, 2 * int(round($width / $::column_pitch / 2.0)))}]
    set count [llength $flops]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$count * $column / $columns}]
        set last [expr {$count * ($column + 1) / $columns - 1}]
        set part [lsort -integer -index 1 [lrange $flops $first $last]]
        if {$column % 2} {
            set part [lreverse $part]
        }
        lappend order {*}[lmap entry $part {lindex $entry 2}]
    }
    return $order
}

set core_flops [lsort -integer -index 0 $core_flops]
set start 0
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set take [lindex $lengths $chain]
    if {$chain == $ring_chain} {
        set take [expr {$take - [llength $ring_flops]}]
    }
    lappend order [snake [lrange $core_flops $start [expr {$start + $take - 1}]]]
    incr start $take
}
set ring_order [snake $ring_flops]

# A chain must not end on the first stage of a synchronizer, whose output may then feed nothing but the
# second stage. Such an end swaps places with a flop ahead of it.
proc is_first_stage {inst} {
    string match */stage1\$* [$inst getName]
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set cells [lindex $order $chain]
    set index [expr {[llength $cells] - 2}]
    while {[is_first_stage [lindex $cells end]] && $index >= 0} {
        if {![is_first_stage [lindex $cells $index]]} {
            set last [lindex $cells end]
            lset cells end [lindex $cells $index]
            lset cells $index $last
        }
        incr index -1
    }
    lset order $chain $cells
}

# scan inputs free
foreach entry [concat $core_flops $ring_flops] {
    [[lindex $entry 2] findITerm SI] disconnect
}

# scan-in buffers
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        fail "port $name has no net"
    }
    return $net
}

proc port_location {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# stitching
for {set chain 0} {$chain < $chains} {incr chain} {
    set port "scan_in\[$chain\]"
    set input_net [port_net $port]
    if {[llength [$input_net getITerms]] > 0} {
        fail "$port has loads already"
    }
    lassign [port_location $port] x y
    set buffer [new_inst BUFx4_ASAP7_75t_L scan_in_buffer_$chain $x [expr {$y + 2 * $dbu}]]
    [$buffer findITerm A] connect $input_net
    set previous [output_net $buffer Y]

    set cells [lindex $order $chain]
    if {$chain == $ring_chain} {
        foreach inst $ring_order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }

        # lockup latch
        # The latch is open while ring_clk is low, so a bit launched by a ring flop reaches the core flops
        # half a shift period late, whatever the skew between the two trees.
        set last_ring [lindex $ring_order end]
        lassign [centre $last_ring] x y
        set latch [new_inst DLLx1_ASAP7_75t_L scan_lockup $x $y]
        [$latch findITerm CLK] connect [[$last_ring findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [output_net $latch Q]
        puts "stitch: lockup latch after [$last_ring getName] in chain $chain"
    }
    foreach inst $cells {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # The RTL ties scan_out low behind a buffer. The chain end takes the tie's place.
    set port "scan_out\[$chain\]"
    set output_net [port_net $port]
    set driver [driver_of $output_net]
    if {$driver eq ""} {
        fail "$port has no driver"
    }
    set tie ""
    set input ""
    for {set depth 0} {$depth < 8 && $tie eq ""} {incr depth} {
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^BUF} $master_name]} {
            fail "$port is driven by $master_name, not a buffer"
        }
        set input [$inst findITerm A]
        set upstream [driver_of [$input getNet]]
        if {$upstream eq ""} {
            fail "$port traces back to an undriven net"
        }
        if {[string match TIELO* [[[$upstream getInst] getMaster] getName]]} {
            set tie [$upstream getInst]
        } else {
            set driver $upstream
        }
    }
    if {$tie eq ""} {
        fail "$port is not tied low"
    }
    set tie_net [$input getNet]
    $input disconnect
    odb::dbInst_destroy $tie
    if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
    $input connect $previous
    puts "stitch: chain $chain, [llength $cells] core flops[expr {$chain == $ring_chain ? " after [llength $ring_order] ring flops" : ""}], ends at [[lindex $cells end] getName]"
}

# scan enable tree
# The enable reaches every scan flop and clock gate. The buffers left by placement repair form a deep
# chain, so they are removed and a tree is built by splitting the loads along the longer side of their
# bounding box until each group fits one buffer.
set enable_net [port_net scan_en]
set enable_loads {}
set enable_buffers {}
set pending [list $enable_net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^BUF} $master_name]} {
            lappend enable_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[regexp {^INV} $master_name]} {
            fail "scan_en passes an inverter at [$inst getName]"
        } else {
            lappend enable_loads $iterm
        }
    }
}
foreach inst $enable_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
foreach iterm $enable_loads {
    $iterm disconnect
}
puts "stitch: scan_en has [llength $enable_loads] loads, [llength $enable_buffers] buffers removed"

proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $items] / 2}]
    concat [split_groups [lrange $items 0 [expr {$half - 1}]] $limit] [split_groups [lrange $items $half end] $limit]
}

set level_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set fanout 24
set items [lmap iterm $enable_loads {
    set inst [$iterm getInst]
    concat [centre $inst] [list $iterm]
}]
set level 0
while {[llength $items] > $fanout || $level == 0} {
    set next {}
    set index 0
    foreach group [split_groups $items $fanout] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set buffer [new_inst [lindex $level_cells [expr {min($level, 3)}]] scan_en_tree_${level}_$index $x $y]
        set net [output_net $buffer Y]
        foreach item $group {
            [lindex $item 2] connect $net
        }
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
    }
    puts "stitch: scan_en level $level, $index buffers"
    set items $next
    set fanout 16
    incr level
}
foreach item $items {
    [lindex $item 2] connect $enable_net
}

# The scan port buffers and the lockup latch are kept from repair, which sees no timed path through them
# in functional mode and would take them out.
set kept [list [$block findInst scan_lockup]]
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend kept [$block findInst scan_in_buffer_$chain] [[driver_of [port_net "scan_out\[$chain\]"]] getInst]
}
foreach inst $kept {
    $inst setDoNotTouch 1
}

# legalize and repair
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# chain audit
# Walk each chain back from its scan output and count the flops, so that a broken link fails here.
set seen 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [port_net "scan_out\[$chain\]"]
    set count 0
    set latches 0
    for {set steps 0} {$steps < 100000} {incr steps} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDFH* $master_name]} {
            incr count
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match DLL* $master_name]} {
            incr latches
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^BUF} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            fail "chain $chain passes $master_name at [$inst getName]"
        }
        if {$net eq "NULL"} {
            fail "chain $chain is open at [$inst getName]"
        }
    }
    if {[llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
        fail "chain $chain does not start at scan_in\[$chain\]"
    }
    puts "stitch: chain $chain holds $count flops and $latches latches"
    incr seen $count
}
if {$seen != $flop_count} {
    fail "the chains hold $seen of $flop_count scan flops"
}

report_to stitch area {report_design_area}
run_hook stitch
save_stage stitch
