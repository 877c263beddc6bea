foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# via resistance
# The technology LEF leaves the cut layers at 0 ohms. The kit's estimate script gives each via layer a
# value in kilohms, the unit of its Liberty, and the extraction takes them from the layers in ohms.
set tech [ord::get_db_tech]
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $channel]]
close $channel
if {[llength $vias] != 24} {
    puts "FLOW-ERROR: expected 8 via layers in the kit's setRC.tcl, found [expr {[llength $vias] / 3}]"
    exit 1
}
foreach {line via kilohms} $vias {
    [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
