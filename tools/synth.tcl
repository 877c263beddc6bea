# gatesyn tools/synth.tcl OUT_DIR SDC FILE..
lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]

set_thread_count $::env(SYNTH_THREADS)

# libraries
foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}
foreach library $::env(MACRO_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# design
read_rtl -top $::env(DESIGN) {*}$sources
set_flatten_separator /
set_keep_hierarchy -all -min_size $::env(SYNTH_UNIT_MIN_SIZE) -across

# SLVT is held to about a third of the cells
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SIGNOFF_HOME) $sdc_file

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_self_check > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/synth.v
