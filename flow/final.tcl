source flow/setup.tcl
source flow/backend.tcl
set ::clock_tree_built 1
open_stage eco
run_hook routed_timing

set stage final
set folder $build_dir/$stage
save_stage $stage

# parasitics
# The constraints are read again over the extracted wires, as the sign-off does, so that the port budgets
# count from a reference register chosen on them, and the parasitics once more after that.
extract_routed $folder/$stage.def $folder/$stage.slow.spef
file copy -force $folder/$stage.slow.spef $folder/$stage.fast.spef
read_parasitics $folder/$stage.slow.spef
read_constraints
read_parasitics $folder/$stage.slow.spef

# reports
timing_reports $stage
report_to $stage area {report_design_area}
report_to $stage power {report_power -corner slow}
report_to $stage placement {check_placement -verbose}
set figures [dict merge [timing_figures] [design_figures]]
dict set figures skew_ps [format %.1f [worst_clock_skew -setup]]

# shift mode
# Shift is timed as a mode of its own, so that no functional exception carries over into it.
read_sdc -mode shift constraints/shift.sdc
read_parasitics $folder/$stage.slow.spef
dict for {key value} [timing_figures] {
    dict set figures shift_$key $value
}
report_to $stage shift_hold {report_checks -path_delay min -corner fast -group_path_count 20 -digits 1}
report_to $stage lockup {report_checks -path_delay min_max -through scan_lockup/Q -format full_clock_expanded -digits 1}
foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
        set path [find_timing_paths -path_delay $side -corner $corner -through scan_lockup/Q]
        dict set figures lockup_${check}_${corner}_ps [format %.1f [get_property $path slack]]
    }
}
write_figures $stage $figures
run_hook final
