set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

# one corner
set libraries [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
foreach library [concat $::env($libraries) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $build_dir/final/final.odb

# constraints without the port drivers
# The driving cell of the clock port would be counted into every arc of the model, so the views are
# written from a copy of the mode's constraints without set_driving_cell.
set ::clock_tree_built 1
set source [open constraints/$mode.sdc]
set text [read $source]
close $source
set copy $views/$mode.drivers_removed.sdc
set channel [open $copy w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $channel $line
    }
}
close $channel
read_sdc $copy
file delete $copy
read_spef $build_dir/final/final.slow.spef

if {$mode eq "func"} {
    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
}
if {$corner eq "slow"} {
    write_sdc $views/${design}_$mode.sdc
}
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef $views/$design.lef
}
