r006: denser upper power straps for the register files
=======================================================

The sign-off of r005 found 3.97% static drop on VDD and 3.77% on VSS against a limit of 3%, worst at the
four register files on the south edge. The analysis gives each of them about 6.5 mW, the other four SRAMs
4.05 mW each and all standard cells together about 13 mW, so the macros draw three quarters of the
block's 55 mW. A register file is 6.08 um wide. Its M5 straps land on the core M6 straps, which then carry
its current sideways to the nearest M7 strap, up to 12 um away at a pitch of 21.6 um. Standard cells
beside the macros saw about 12 mV of drop, and the macro pins another 15 mV.

The core straps on M7, M8 and M9 now repeat every 10.8 um (commit 5a0b1e8). The drop was estimated on
the r005 layout with the grid swapped before the layout was rebuilt: a grid with denser M8 and M9 alone
gave 3.83%, and one with M7 denser too gave 2.43%.

================================ ============ ============
Figure                           r005         r006
================================ ============ ============
Static drop, VDD                 3.97%        2.43%
Static drop, VSS                 3.77%        2.34%
M9 pin shapes per net            10           19 and 20
Setup WNS, slow, final           +10.0 ps     +23.4 ps
Hold WNS, fast, final            +10.3 ps     +10.4 ps
Global route overflow            0            0
Router violations                0            0
Cells                            90,237       90,220
M7 tracks in use                              14.0%
================================ ============ ============

The drop figures of r006 come from ``signoff run --only ir,crossings,sdc,grid,routing`` on the rebuilt
layout, which also passed grid, routing and the crossings (now listed as two schemes). The sdc check
still failed because the scan ports' functional budget was 0 ns, and the check takes only a positive
maximum. The ports now have 100 ps in functional mode (r007).
