source flow/setup.tcl
open_stage scan

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 carry the block's supply pins. The register files draw about 6.5 mW each through a 6 um wide
# footprint at the south edge, and with M7 to M9 straps every 21.6 um their supply dropped 3.97%, so the
# upper straps are every 10.8 um. M7 stays a signal layer between them.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays above M6 break the cut spacing rules of V6 to V8, so the cuts are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grids
# The macros bring their supplies as horizontal M4 stripes. Own M5 straps over each one land on every
# stripe whatever the macro's width, and reach the core grid through M6.
proc memory_grid {name cells halo} {
    define_pdn_grid -name $name -macro -cells $cells -voltage_domains CORE -orient {R0 MY MX R180} -halo $halo
    add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
}

set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [[$inst getMaster] getName]
    }
}
set memories [lsort -unique $memories]
memory_grid memories [lsearch -all -inline -exact -not $memories fakeregfile_32x46] {0.5 0.5 0.5 0.5}

# The register files end 18.96 um up on the south edge, and the VSS strap of M6 above them starts at
# 19.296 um. A top halo of 0.5 um started the core's M5 straps at 19.532 um, too late for a via onto that
# strap (PDN-0110), so their top halo is 0.2 um.
memory_grid files fakeregfile_32x46 {0.5 0.5 0.5 0.2}

pdngen

# supply checks
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net: $message"
    }
}
set open 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            puts "pdn: [$inst getName]/[$mterm getName] is not connected"
        }
    }
}
if {$open > 0} {
    fail "$open supply pins are not connected"
}

run_hook pdn
save_stage pdn
