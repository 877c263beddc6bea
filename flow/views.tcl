set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set work $views/work/${mode}_$corner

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

# The parasitics are read ahead of the constraints, so that the port budgets are placed on the extracted tree
# as sign-off places them.
read_spef $views/${design}_$corner.spef

# constraints without the port drivers
# The driving cell of the clock port would be counted into every arc of the model, so the model is written
# before the mode's set_driving_cell lines are read.
set ::clock_tree_built 1
set source [open constraints/$mode.sdc]
set lines [split [read $source] \n]
close $source
set channel [open $work.core.sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $channel
set channel [open $work.drivers.sdc w]
puts $channel [join [lsearch -all -inline -regexp $lines {^\s*set_driving_cell}] \n]
close $channel
read_sdc $work.core.sdc

if {$mode eq "func"} {
    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
}
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef $views/$design.lef
}

# full constraints
read_sdc $work.drivers.sdc
write_sdc -digits 4 $work.sdc

# clock arrival at the reference registers
set source [open $work.sdc]
set written [read $source]
close $source
set references {}
set pattern {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
foreach {match clock pin} [regexp -all -inline $pattern $written] {
    dict set references $clock $pin
}
set channel [open $work.latency w]
dict for {clock pin} $references {
    with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        puts "FLOW-ERROR: no rising arrival of $clock at $pin"
        exit 1
    }
    puts $channel [join [list $clock $pin $early $late] \t]
}
close $channel

# port figures
# A port is marked where one of its paths starts or ends at an SRAM, whose Liberty is typical only, and a
# clock port where the clock reaches one. The group of the worst setup path tells where a max-delay exception
# bounds the port.
# The figures are taken without common-path credit. The outside register that the reference register stands
# for shares no buffer of the block's tree with the launching register, so the top gives no such credit.
sta::set_crpr_enabled 0
set macros {}
foreach master $::env(MACROS) {
    lappend macros {*}[lmap cell [get_cells -hierarchical -filter "ref_name == $master"] { get_full_name $cell }]
}
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
set channel [open $work.ports w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set reached [get_fanout -from $port -endpoints_only -only_cells]
        set side -from
    } elseif {$direction eq "output"} {
        set reached [get_fanin -to $port -startpoints_only -only_cells]
        set side -to
    } else {
        continue
    }
    set sram 0
    foreach cell $reached {
        if {[get_full_name $cell] in $macros} {
            set sram 1
        }
    }
    if {$name in $clock_ports} {
        puts $channel [join [list $name clock - - $sram -] \t]
        continue
    }
    with_output_to_variable text [list report_checks $side $port -path_delay max -format end -digits 4]
    set group ""
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {^max_delay/setup group (.+)$} $line -> found]} {
            set current $found
        } elseif {[regexp {([-0-9.]+) \((MET|VIOLATED)\)$} $line -> value] && ($worst eq "" || $value < $worst)} {
            set worst $value
            set group $current
        }
    }
    puts $channel [join [list $name $direction [get_property $port slack_max] [get_property $port slack_min] \
        $sram [expr {$group eq "path delay"}]] \t]
}
close $channel
