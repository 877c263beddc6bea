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
