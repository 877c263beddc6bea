read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $::env(PICTURE_PNG)
