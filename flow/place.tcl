source flow/setup.tcl
open_stage pdn

set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
run_hook place_start

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# repair
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
source flow/spares.tcl
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
run_hook place_repair

# threshold share
# Repair reaches for SLVT freely. Where it passes the limit, the SLVT cells with the most setup slack go back
# to their LVT twins, and a repair without threshold swaps mends what that costs.
proc slvt_cells {} {
    set found {}
    foreach cell [get_cells *] {
        if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
            lappend found $cell
        }
    }
    return $found
}

proc standard_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getName] ne $::env(TAP_CELL)} {
            incr count
        }
    }
    return $count
}

proc trim_slvt {limit} {
    set cells [slvt_cells]
    set excess [expr {[llength $cells] - int($limit * [standard_cell_count])}]
    if {$excess <= 0} {
        return 0
    }
    set ranked {}
    foreach cell $cells {
        set slack 1e9
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        lappend ranked [list $slack $cell]
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        if {$swapped >= $excess} {
            break
        }
        set cell [lindex $entry 1]
        set twin [regsub {_SL$} [get_property $cell ref_name] _L]
        set library_cell [get_lib_cells -quiet */$twin]
        if {[llength $library_cell] == 0} {
            continue
        }
        replace_cell $cell [lindex $library_cell 0]
        incr swapped
    }
    puts "place: $swapped SLVT cells returned to LVT"
    return $swapped
}

for {set round 0} {$round < 3} {incr round} {
    if {[trim_slvt $::env(SLVT_LIMIT)] == 0} {
        break
    }
    estimate_parasitics -placement
    repair_timing -setup -skip_vt_swap -setup_margin $::env(SETUP_MARGIN)
}
detailed_placement
check_placement
estimate_parasitics -placement

# reports
set stage place
report_to $stage checks {report_checks -path_delay max -path_group clk -group_path_count 20 -fields {slew cap fanout} -digits 1}
report_to $stage endpoints {report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1}
report_to $stage hold {report_checks -path_delay min -group_path_count 5 -digits 1}
report_to $stage setup_check {check_setup -verbose}

# constraint coverage
set unconstrained [capture {check_setup -unconstrained_endpoints}]
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    fail "endpoints without constraints"
}
report_to $stage area {report_design_area}
report_to $stage cells {report_cell_usage -verbose}

set figures [dict create]
dict set figures wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]
dict set figures tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
dict set figures hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]

# cell counts by unit and threshold
set standard 0
set fast 0
set units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL)} {
        continue
    }
    incr standard
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr fast
    }
    set name [string map {\\ ""} [$inst getName]]
    set unit [lindex [split $name /] 0]
    if {[string match spare_* $name]} {
        set unit spares
    } elseif {$unit eq $name} {
        set unit "top and repair"
    }
    dict incr units $unit
}
dict set figures cells $standard
dict set figures slvt_share [expr {double($fast) / $standard}]

# clock gating share
# A flop counts as gated when its clock net, through any buffers, comes from an ICG.
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return port
        }
        set master_name [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master_name]} {
            return gate
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            return $master_name
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $master_name
        }
        set net [$input getNet]
    }
    return deep
}
set flops 0
set gated 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    if {[string match ICG* [$master getName]]} {
        continue
    }
    incr flops
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_source [$clock getNet]] eq "gate"} {
        incr gated
    }
}
dict set figures flops $flops
dict set figures gated_share [expr {$flops ? double($gated) / $flops : 0}]

# utilization and die
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
dict set figures area_um2 $used
dict set figures utilization [expr {$used / $core_area}]
dict set figures die_um [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

set channel [open $build_dir/$stage/figures.tcl w]
dict for {key value} $figures {
    puts $channel [list $key $value]
}
close $channel
set channel [open $build_dir/$stage/units.txt w]
foreach unit [lsort [dict keys $units]] {
    puts $channel [format "%-28s %7d" $unit [dict get $units $unit]]
}
close $channel
puts "place: [join [lmap {key value} $figures {format "%s %s" $key $value}] {, }]"

run_hook place
save_stage $stage
