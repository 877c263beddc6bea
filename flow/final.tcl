source flow/setup.tcl
source flow/backend.tcl
set ::clock_tree_built 1
open_stage eco

# The database and DEF are written ahead of the extraction, which drops the router's patches.
set stage final
save_stage $stage

# parasitics
# The kit has one set of extraction rules, so both corners get the same file under their own name.
set folder $build_dir/$stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $folder/$stage.$corner.spef
    read_spef -corner $corner $folder/$stage.$corner.spef
}

# reports
timing_reports $stage
report_to $stage area {report_design_area}
report_to $stage power {report_power -corner slow}
report_to $stage placement {check_placement -verbose}
set figures [dict merge [timing_figures] [design_figures]]
dict set figures skew_ps [format %.1f [worst_clock_skew -setup]]
set figures [dict merge $figures [shift_hold_figures]]
report_to $stage shift_hold {report_checks -path_delay min -corner fast -group_path_count 20 -digits 1}
write_figures $stage $figures
run_hook final
