source flow/setup.tcl
source flow/backend.tcl
open_stage stitch
clock_tree_wires

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM clock pins off the tree
# Left on, the tree builder gives the macros a tree of their own that arrives well before the flops. They
# are taken off here and hung on the nearest register leaf after the tree is built.
set sram_pins {}
foreach iterm [sram_clock_pins] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
    }
    lappend sram_pins [list $iterm $net]
    $iterm disconnect
}

# trees
set ::cts_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
run_hook cts_options
clock_tree_synthesis {*}$::cts_options

# SRAM clock pins onto the register tree
# A leaf is a tree net that drives flops, and only buffers are followed, so a gated branch is never taken.
# An SRAM clock pin loads as much as fifty flops, so each macro gets a buffer of its own beside its pins,
# fed from the net that feeds the nearest leaf buffer. It then sits at the level of a leaf buffer.
proc register_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^BUF} [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr flops
            }
        }
        if {$flops > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

set macro_pins [dict create]
foreach entry $sram_pins {
    lassign $entry iterm root
    dict lappend macro_pins [[$iterm getInst] getName] $entry
}
set index 0
dict for {macro entries} $macro_pins {
    lassign [lindex $entries 0] iterm root
    lassign [$iterm getAvgXY] found x y
    set feed $root
    set best_distance ""
    foreach leaf [register_leaves $root] {
        set driver [driver_of $leaf]
        if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set feed [[[$driver getInst] findITerm A] getNet]
            set best_distance $distance
        }
    }
    set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }
    puts "cts: $macro clocked by sram_clock_buffer_$index from [$feed getName]"
    incr index

    # macro gate ahead of the flops
    # The tree builder balances a macro's own clock gate like a register gate, so the macro clock arrived up to
    # 70 ps after the flops that drive its inputs, and the 50 ps hold time of its Liberty then took over a
    # thousand hold cells. Its input paths have several hundred ps of setup slack, so the gate is hung
    # SRAM_GATE_LEAD buffers higher in the tree. A gate that also clocks flops stays where it is.
    set gate [driver_of $root]
    if {$feed ne $root || $gate eq "" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
        continue
    }
    set gate_clock [[$gate getInst] findITerm CLK]
    set source [$gate_clock getNet]
    for {set level 0} {$level < $::env(SRAM_GATE_LEAD)} {incr level} {
        set above [driver_of $source]
        if {$above eq "" || ![regexp {^BUF} [[[$above getInst] getMaster] getName]]} {
            break
        }
        set source [[[$above getInst] findITerm A] getNet]
    }
    $gate_clock disconnect
    $gate_clock connect $source
    puts "cts: [[$gate getInst] getName] clocked $level buffers higher, from [$source getName]"
}
global_connect
detailed_placement

# chains by clock leaf
# Neighbours in a chain that hang on different leaves see the skew between them, and most scan inputs
# then miss hold. The core flops of each chain are put in order again leaf by leaf, so that most links
# share their whole clock path. The chain keeps its flops, its start and its end.
proc centre_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc nearest_order {insts x y} {
    set order {}
    while {[llength $insts] > 0} {
        set best 0
        set best_distance ""
        set index 0
        foreach inst $insts {
            lassign [$inst getLocation] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $insts $best]
        lappend order $inst
        set insts [lreplace $insts $best $best]
        lassign [$inst getLocation] x y
    }
    return $order
}

set link_buffers 0
set leaf_groups 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    # A buffer that the placement's repair put on a flop output can also drive logic. The tail stops ahead of
    # it, so that only the port's own path is rewired.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $port_net]
    set shared 0
    while {[regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        if {!$shared} {
            set tail $input
        }
        if {[load_count [$input getNet]] > 1} {
            set shared 1
        }
        set driver [driver_of [$input getNet]]
    }
    set flops {}
    set buffers {}
    set inst [$driver getInst]
    while {[string match SDFH* [[$inst getMaster] getName]]
           && [clock_source_port [[$inst findITerm CLK] getNet]] eq "clk"} {
        set flops [linsert $flops 0 $inst]
        set feed [driver_of [[$inst findITerm SI] getNet]]
        set shared 0
        while {[regexp {^BUF} [[[$feed getInst] getMaster] getName]]
               && ![string match scan_in_buffer_* [[$feed getInst] getName]]} {
            if {[load_count [[[$feed getInst] findITerm Y] getNet]] > 1} {
                set shared 1
            }
            if {!$shared} {
                lappend buffers [$feed getInst]
            }
            set feed [driver_of [[[$feed getInst] findITerm A] getNet]]
        }
        set inst [$feed getInst]
    }
    set head [$feed getNet]

    # leaves in a snake over the strip, flops in each leaf by distance
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set centres {}
    dict for {leaf members} $groups {
        lappend centres [concat [centre_of $members] [list $leaf]]
    }
    set centres [lsort -real -index 0 $centres]
    set columns [expr {max(2, 2 * int(round(([lindex $centres end 0] - [lindex $centres 0 0]) / (16.0 * $dbu))))}]
    set count [llength $centres]
    set order {}
    lassign [$feed getAvgXY] found x y
    for {set column 0} {$column < $columns} {incr column} {
        set part [lsort -real -index 1 [lrange $centres [expr {$count * $column / $columns}] [expr {$count * ($column + 1) / $columns - 1}]]]
        if {$column % 2} {
            set part [lreverse $part]
        }
        foreach entry $part {
            set members [nearest_order [dict get $groups [lindex $entry 2]] $x $y]
            lappend order {*}$members
            lassign [[lindex $members end] getLocation] x y
        }
    }
    incr leaf_groups [dict size $groups]
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
        if {![string match */stage1\$* [[lindex $order $index] getName]]} {
            break
        }
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # relink
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    incr link_buffers [llength $buffers]
    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }
    set output_buffer [$tail getInst]
    $output_buffer setDoNotTouch 0
    $tail disconnect
    set previous $head
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    $tail connect $previous
    $output_buffer setDoNotTouch 1
}
puts "cts: chains put in order over $leaf_groups leaf groups, $link_buffers link buffers removed"

# Port budgets count from the mean arrival at the registers, so the constraints are read again over
# the built tree.
set ::clock_tree_built 1
read_constraints
clock_tree_wires
estimate_parasitics -placement
report_to cts tree_skew {report_clock_skew -digits 1}
report_to cts tree_latency {report_clock_latency -digits 1}

# repair
repair_modes -placement
detailed_placement
check_placement
estimate_parasitics -placement

# reports
timing_reports cts
report_to cts latency {report_clock_latency -digits 1}
set figures [dict merge [timing_figures] [design_figures]]
dict set figures skew_ps [format %.1f [worst_clock_skew -setup]]
set figures [dict merge $figures [shift_hold_figures -placement]]
report_to cts shift_hold {report_checks -path_delay min -corner fast -group_path_count 10 -digits 1}
write_figures cts $figures

run_hook cts
save_stage cts
