source flow/setup.tcl
open_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    fail "scan_en drives nothing"
}

# flop swap
# Every DFFHQN takes its SDFH twin of the same strength and threshold, with SE on scan_en. SI is tied to the
# flop's own QN until the chains are stitched, so the flop holds a defined value in shift.
set swapped 0
set plain 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|SL)$} $master_name -> strength flavour]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            incr plain
            puts "scan: $master_name at [$inst getName] has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDFHx${strength}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        fail "no SDFHx${strength}_ASAP7_75t_$flavour for [$inst getName]"
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$scan findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$scan findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} {
        [$scan findITerm SI] connect [dict get $nets QN]
    } else {
        [$scan findITerm SI] connect $scan_enable
    }
    $scan setOrient $orientation
    $scan setLocation {*}$location
    if {$status ne "NONE"} {
        $scan setPlacementStatus $status
    }
    incr swapped
}
puts "scan: $swapped flops swapped, $plain left without a scan twin"
if {$plain > 0} {
    fail "$plain flops have no scan twin"
}

run_hook scan
save_stage scan
