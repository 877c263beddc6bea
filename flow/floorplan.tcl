source flow/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints

# outline
# The die and core are fixed settings, so the outline stays put when the netlist changes. The starting
# utilization is only logged here, and the floorplan check holds it to the target.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
lassign $::env(CORE_AREA) left bottom right top
set core_width [expr {$right - $left}]
set core_height [expr {$top - $bottom}]
set rows [expr {$core_height / 0.27}]
set sites [expr {$core_width / 0.054}]
if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
    fail "core $core_width x $core_height um is not a whole number of rows and sites"
}
puts [format "floorplan: cells and macros %.1f um2, core %.3f x %.3f um, starting utilization %.2f%% against %.0f%%" \
    $cell_area $core_width $core_height [expr {100 * $cell_area / ($core_width * $core_height)}] [expr {100 * $::env(CORE_UTILIZATION)}]]

initialize_floorplan -site $::env(SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {first second} {
    string compare [$first getName] [$second getName]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# Macro pins sit on M4 tracks only when the macro's y is a multiple of 2.16 um, which is also a whole number
# of rows. Callers give a y that keeps the macro inside the core, and it is rounded towards the core's middle.
proc put_macro {inst x y orientation {rounding floor}} {
    set grid 2.16
    set steps [expr {$y / $grid}]
    set steps [expr {$rounding eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    set y [expr {$grid * $steps}]
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# window banks on the west edge, pins east
# The banks are stacked as close as the 2.16 um grid allows, since their pins face east. Where the core is
# too short for the north channel, the channel shrinks down to its floor and the log says so.
set banks [lsort -command compare_names [lmap inst [macros_of fakeram_256x64] {
    if {[string match *win_buf* [$inst getName]]} { set inst } else continue
}]]
if {[llength $banks] != 2} {
    fail "expected two window banks, found [llength $banks]"
}
set stack 0.0
foreach bank $banks {
    lassign [macro_size $bank] width height
    set stack [expr {$stack + $height}]
}
set north_channel [expr {min($::env(NORTH_CHANNEL), $core_top - $core_bottom - $stack)}]
if {$north_channel < $::env(NORTH_CHANNEL_MIN)} {
    fail "the core is [format %.2f [expr {$core_top - $core_bottom}]] um tall, too short for the window banks under a channel"
}
if {$north_channel < $::env(NORTH_CHANNEL)} {
    puts "floorplan: north channel cut to [format %.2f $north_channel] um"
}
set y [expr {2.16 * floor(($core_top - $north_channel - $stack) / 2.16 + 1e-6)}]
foreach bank [lreverse $banks] {
    lassign [macro_size $bank] width height
    put_macro $bank $core_left $y MY ceil
    set y [expr {[[$bank getBBox] yMax] / double($dbu)}]
}
set west_column [expr {$core_left + $width}]

# table and fit state on the east edge, pins west
set tables [lmap inst [macros_of fakeram_256x64] {
    if {[string match *psf_eval* [$inst getName]]} { set inst } else continue
}]
set states [macros_of fakeram7_128x64]
if {[llength $tables] != 1 || [llength $states] != 1} {
    fail "expected one table and one fit state, found [llength $tables] and [llength $states]"
}
lassign [macro_size [lindex $tables 0]] width height
set y [expr {$core_top - $north_channel - $height}]
put_macro [lindex $tables 0] [expr {$core_right - $width}] $y R0
lassign [macro_size [lindex $states 0]] width height
set y [expr {$y - $::env(MACRO_HALO) - $height}]
put_macro [lindex $states 0] [expr {$core_right - $width}] $y R0
set east_column [expr {$core_right - $width}]

# lane register files along the south edge, pins facing away from the centre
set files [macros_of fakeregfile_32x46]
set lanes [llength $files]
if {$lanes < 1} {
    fail "no lane register file found"
}
set slot [expr {($east_column - $west_column) / $lanes}]
set index 0
foreach file $files {
    lassign [macro_size $file] width height
    set centre [expr {$west_column + $slot * ($index + 0.5)}]
    if {$index < $lanes / 2} {
        put_macro $file [expr {$centre - $width / 2}] $core_bottom R0 ceil
    } else {
        put_macro $file [expr {$centre - $width / 2}] $core_bottom MY ceil
    }
    incr index
}

# macro legality
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "macro [$inst getName] ([[$inst getMaster] getName]) was not placed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro [$inst getName] is turned to [$inst getOrient], which leaves its M4 supplies off the grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] leaves the core"
    }
}

# keep-outs around the macros
# A hard halo keeps rows and taps off each macro. A soft strip on the pin face keeps global placement out
# and leaves room for the hold buffers that repair puts there.
set halo $::env(MACRO_HALO)
set pin_strip $::env(MACRO_PIN_STRIP)
foreach inst $macros {
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set right [$box xMax]
    set top [$box yMax]
    set reach [expr {round($pin_strip * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set strip [list $right $bottom [expr {$right + $reach}] $top]
    } else {
        set strip [list [expr {$left - $reach}] $bottom $left $top]
    }
    set blockage [odb::dbBlockage_create $block {*}$strip]
    $blockage setSoft
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# pins
proc place_row {names edge first last layer} {
    set pitch 0.048
    set count [llength $names]
    set step [expr {$pitch * floor(($last - $first) / $count / $pitch)}]
    if {$step < 2 * $pitch} {
        fail "no room for $count pins between $first and $last"
    }
    set x [expr {0.012 + $pitch * ceil(($first + $step / 2 - 0.012) / $pitch)}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $edge] -pin_size {0.024 0.288} -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set middle [expr {$die_right / 2}]
set layer $::env(PIN_LAYER)

set window_pins [concat s_axis_tvalid s_axis_tready [bus s_axis_tdata 64] s_axis_tlast]
set result_pins [concat m_axis_tvalid m_axis_tready [bus m_axis_tdata 64] m_axis_tlast]
place_row $window_pins $die_top $core_left $middle $layer
place_row $result_pins $die_top $middle $core_right $layer

set ring_pins [concat ring_clk ring_rst_n [bus ring_in_data 8] ring_in_valid [bus ring_out_data 8] ring_out_valid]
set test_pins [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
set south_span [expr {$slot - 8.0}]
place_row $ring_pins 0 [expr {$middle - $south_span / 2}] [expr {$middle - 1.0}] $layer
place_row {clk rst_n} 0 [expr {$middle - 0.6}] [expr {$middle + 0.6}] $layer
place_row $test_pins 0 [expr {$middle + 1.0}] [expr {$middle + $south_span / 2}] $layer

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "port [$bterm getName] has no place"
    }
}

run_hook floorplan
report_to floorplan area {report_design_area}
save_stage floorplan
