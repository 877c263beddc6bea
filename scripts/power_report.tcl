foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

# the netlist is routed, so the constraints propagate the built clock tree and its slews
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    report_parasitic_annotation

    # An output that drives no net, such as a spare gate's, has no wire to annotate.
    set listing $::env(POWER_INSTANCES).unannotated
    report_parasitic_annotation -report_unannotated > $listing
    set open 0
    set wired 0
    set channel [open $listing]
    foreach line [split [read $channel] \n] {
        if {[string match "Found * partially*" $line]} {
            break
        }
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net eq "" || $net eq "NULL"} {
            incr open
        } else {
            incr wired
        }
    }
    close $channel
    puts "unannotated drivers: $open drive no net, $wired drive one"
}

# vectorless estimate, for comparison
if {$::env(POWER_DEFAULT) ne ""} {
    puts "section default"
    report_power -digits 6
}

# activity of the window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
puts "section simulated"
report_activity_annotation
report_power -digits 6

# every instance, for the breakdown
report_power -instances [get_cells *] -digits 6 > $::env(POWER_INSTANCES)
puts "section end"
