set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)

# corners
define_corners slow fast
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $library
}
foreach library [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $library
}

# technology and cells
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    if {$lef ne $::env(RVT_LEF)} {
        read_lef $lef
    }
}

proc read_rvt_cells {} {
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
        read_lef -library $::env(RVT_LEF)
    }
}

proc open_stage {stage} {
    read_db $::build_dir/$stage/$stage.odb
    read_constraints
}

proc read_constraints {} {
    read_sdc $::env(FUNC_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    # the kit leaves the supply layers without resistance, which stops any drop analysis
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {stage} {
    set folder $::build_dir/$stage
    file mkdir $folder
    write_db $folder/$stage.odb
    write_def $folder/$stage.def
    write_verilog -remove_cells $::env(TAP_CELL) $folder/$stage.v
}

proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        source $::env(FLOW_HOOKS)/$name.tcl
    }
}

proc report_to {stage name command} {
    set folder $::build_dir/$stage
    file mkdir $folder
    set channel [open $folder/$name.rpt w]
    puts $channel [uplevel #0 [list capture $command]]
    close $channel
}

proc capture {command} {
    set text ""
    with_output_to_variable text $command
    return $text
}

proc fail {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}
