# spare cell groups
# Sourced by the placement stage after global placement. Each group is the same set of cells, placed around a
# point of a regular grid over the core. Points whose group would reach into a macro, its halo or its pin
# strip are dropped.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc spare_port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "spares: port $name has no net"
    }
    return [$bterm getNet]
}

# group contents
set contents {}
foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] kind base
    set master [$db findMaster ${base}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        fail "spares: no cell ${base}_ASAP7_75t_L"
    }
    lappend contents [list $kind $master]
}
set group_width 0
foreach entry $contents {
    incr group_width [[lindex $entry 1] getWidth]
}
set group_rows $::env(SPARE_GROUP_ROWS)
set half_width [expr {$group_width / $group_rows / 2 + $dbu}]
set half_height [expr {$group_rows * $row_height / 2 + $dbu}]

# keep-outs
set reach [expr {round(($::env(MACRO_HALO) + $::env(MACRO_PIN_STRIP)) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
}

proc group_clear {x y} {
    foreach box $::keepouts {
        lassign $box left bottom right top
        if {$x + $::half_width > $left && $x - $::half_width < $right
            && $y + $::half_height > $bottom && $y - $::half_height < $top} {
            return 0
        }
    }
    return 1
}

# grid
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set points {}
set dropped 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {round([$core xMin] + $pitch_x * ($column + 0.5))}]
        set y [expr {round([$core yMin] + $pitch_y * ($row + 0.5))}]
        if {[group_clear $x $y]} {
            lappend points [list $column $row $x $y]
        } else {
            incr dropped
        }
    }
}
puts [format "spares: grid %d x %d at %.2f x %.2f um, %d groups, %d points dropped at macros" \
    $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [llength $points] $dropped]

# ring groups
# Groups of their own beside the ring-domain flops clock their flops from ring_clk, so that a change in the
# ring node needs no new crossing. Each takes the nearest free spot that overlaps no other group.
set clock_net [spare_port_net clk]
set ring_net [spare_port_net ring_clk]
set ring_x 0.0
set ring_y 0.0
set ring_count 0
foreach iterm [$ring_net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        lassign [$iterm getAvgXY] found x y
        set ring_x [expr {$ring_x + $x}]
        set ring_y [expr {$ring_y + $y}]
        incr ring_count
    }
}
if {$ring_count == 0} {
    fail "spares: ring_clk drives no flop"
}
set ring_x [expr {round($ring_x / $ring_count)}]
set ring_y [expr {round($ring_y / $ring_count)}]

proc group_apart {x y taken} {
    foreach point $taken {
        if {abs($x - [lindex $point 2]) < 2 * $::half_width && abs($y - [lindex $point 3]) < 2 * $::half_height} {
            return 0
        }
    }
    return 1
}

set step_x [expr {2 * $half_width + $dbu}]
set step_y [expr {2 * $half_height}]
set spots {}
for {set dx -6} {$dx <= 6} {incr dx} {
    for {set dy -6} {$dy <= 6} {incr dy} {
        lappend spots [list [expr {abs($dx) * $step_x + abs($dy) * $step_y}] $dx $dy]
    }
}
set ring_points {}
foreach spot [lsort -integer -index 0 $spots] {
    if {[llength $ring_points] == $::env(SPARE_RING_GROUPS)} {
        break
    }
    lassign $spot distance dx dy
    set x [expr {$ring_x + $dx * $step_x}]
    set y [expr {$ring_y + $dy * $step_y}]
    if {[group_clear $x $y] && [group_apart $x $y [concat $points $ring_points]]} {
        lappend ring_points [list ring [llength $ring_points] $x $y]
    }
}
if {[llength $ring_points] < $::env(SPARE_RING_GROUPS)} {
    fail "spares: no room for the ring groups near the ring-domain flops"
}

# groups
set enable_net [spare_port_net scan_en]
set created 0
set area 0.0
foreach point [concat $points $ring_points] {
    lassign $point column row x y
    if {$column eq "ring"} {
        set group spare_ring$row
        set flop_clock $ring_net
    } else {
        set group spare_${column}_$row
        set flop_clock $clock_net
    }

    set left [expr {$x - $half_width}]
    set cursor $left
    set line 0
    set counts [dict create]
    set cells {}
    foreach entry $contents {
        lassign $entry kind master
        set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$index + 1}]
        set name ${group}_${kind}_$index
        set inst [odb::dbInst_create $block $master $name]
        if {$inst eq "NULL"} {
            fail "spares: instance $name exists already"
        }
        if {$cursor + [$master getWidth] > $x + $half_width} {
            set cursor $left
            incr line
        }
        $inst setLocation $cursor [expr {$y - $half_height + $dbu + $line * $row_height}]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [$master getWidth]}]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lappend cells [list $kind $inst]
        incr created
    }

    # ties first, so that every input can be tied
    set ties [dict create]
    foreach entry $cells {
        lassign $entry kind inst
        if {[string match tie* $kind]} {
            set net [odb::dbNet_create $block ${group}_${kind}_net]
            [$inst findITerm [expr {$kind eq "tielo" ? "L" : "H"}]] connect $net
            $inst setDoNotTouch 1
            dict set ties $kind $net
        }
    }
    if {[dict size $ties] != 2} {
        fail "spares: group $group needs one tielo and one tiehi"
    }

    # inputs
    # Gates alternate between the two ties, so that each drives about half the inputs. The flops are
    # left free for the stitch and the tree: D low, SE on scan_en, SI on their own QN until stitched.
    set gates 0
    foreach entry $cells {
        lassign $entry kind inst
        if {[string match tie* $kind]} {
            continue
        }
        if {$kind eq "flop"} {
            [$inst findITerm D] connect [dict get $ties tielo]
            [$inst findITerm SE] connect $enable_net
            [$inst findITerm CLK] connect $flop_clock
            set output [odb::dbNet_create $block [$inst getName]_QN]
            [$inst findITerm QN] connect $output
            [$inst findITerm SI] connect $output
            continue
        }
        set tie [dict get $ties [expr {$gates % 2 ? "tiehi" : "tielo"}]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie
            }
        }
        $inst setDoNotTouch 1
        incr gates
    }
    foreach net [dict values $ties] {
        $net setDoNotTouch 1
    }
}
puts [format "spares: %d cells in %d groups, %.1f um2, %d groups on ring_clk beside (%.1f %.1f)" \
    $created [expr {[llength $points] + [llength $ring_points]}] $area [llength $ring_points] \
    [expr {$ring_x / double($dbu)}] [expr {$ring_y / double($dbu)}]]
