proc clock_tree_wires {} {
    set_wire_rc -clock -layer M5
}

# The delay cells are barred with the other narrow cells, but give hold repair several times the delay of
# a buffer for the same area, so they are freed for that step alone.
proc repair_hold {{margin ""}} {
    if {$margin eq ""} {
        set margin $::env(HOLD_MARGIN)
    }
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $margin
    set_dont_use $::env(DONT_USE_CELLS)
}

# Setup is repaired in functional mode. Hold is repaired in functional mode and then under the shift
# constraints, where scan_en is high and the chains are timed, and that repair comes last so that no later
# step takes its buffers out again.
proc repair_modes {estimate} {
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_hold
    read_sdc constraints/shift.sdc
    estimate_parasitics $estimate
    repair_hold
    read_constraints
    clock_tree_wires
    estimate_parasitics $estimate
}

# parasitics of a routed layout
# The router's own extraction gave 12% more wire capacitance than the sign-off's and read the worst setup
# slack 4.6 ps low, so routed layouts are extracted by OpenROAD from their DEF with the kit's via
# resistances. Both corners take the one file, as the kit has one set of rules.
proc extract_routed {def spef} {
    set log [file rootname $spef].extract.log
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    file delete $spef
    if {[catch {exec openroad -no_splash -threads $::env(THREADS) -exit flow/extract.tcl > $log 2>@1} message]} {
        fail "extraction of $def stopped, see $log"
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {[regexp -line {^(\[ERROR|Error|FLOW-ERROR).*$} $text line] || ![file exists $spef] || [file size $spef] == 0} {
        fail "extraction of $def failed, see $log"
    }
}

proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc shift_hold_figures {{estimate ""}} {
    read_sdc constraints/shift.sdc
    if {$estimate ne ""} {
        estimate_parasitics $estimate
    }
    set figures [dict create]
    foreach corner {slow fast} {
        dict set figures shift_hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]
        dict set figures shift_hold_tns_${corner}_ps [format %.1f [total_negative_slack -min -corner $corner]]
    }
    return $figures
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# clock port of a clock net, through buffers, inverters and clock gates
proc clock_source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc sram_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[string match *clk [[$iterm getMTerm] getName]]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc timing_figures {} {
    set figures [dict create]
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            dict set figures ${check}_wns_${corner}_ps [format %.1f [worst_slack -$side -corner $corner]]
            dict set figures ${check}_tns_${corner}_ps [format %.1f [total_negative_slack -$side -corner $corner]]
        }
    }
    return $figures
}

proc design_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cells 0
    set area 0.0
    set used_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [string match DECAP* [$master getName]]} {
            continue
        }
        set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set used_area [expr {$used_area + $size}]
        if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL)} {
            continue
        }
        incr cells
        set area [expr {$area + $size}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    dict create cells $cells cell_area_um2 [format %.1f $area] utilization [format %.4f [expr {$used_area / $core_area}]]
}

proc write_figures {stage figures} {
    set channel [open $::build_dir/$stage/figures.tcl w]
    dict for {key value} $figures {
        puts $channel [list $key $value]
    }
    close $channel
    puts "$stage: [join [lmap {key value} $figures {format "%s %s" $key $value}] {, }]"
}

proc timing_reports {stage} {
    report_to $stage setup {report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1}
    report_to $stage hold {report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1}
    report_to $stage endpoints {report_checks -path_delay max -corner slow -group_path_count 200 -sort_by_slack -format end -digits 1}
    report_to $stage hold_endpoints {report_checks -path_delay min -corner fast -group_path_count 200 -sort_by_slack -format end -digits 1}
    report_to $stage skew {report_clock_skew -digits 1}
    report_to $stage limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
