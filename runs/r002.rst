r002: scan flops free for sizing in layout
==========================================

In r001 the layout stages inherited the synthesis list of barred cells, which holds every SDF cell so that
synthesis maps to plain DFFHQN. After the swap that list also kept repair from sizing the scan flops or
giving them another threshold, so every flop kept the size and threshold that synthesis gave its plain
twin (18,287 SDFHx1 in LVT, 133 others), whatever its load or slack after placement.

The layout list now bars only SDFL, and synthesis adds the SDF cells to it. Synthesis gave the same
78,707 cells, the floorplan and grid came out as in r001, and the run is the first full pass of ``.ci/run``, with an empty home
folder, in 11 minutes 15 seconds.

=========================== =========== ===========
Figure                      r001        r002
=========================== =========== ===========
WNS, slow corner            +50.2 ps    +55.3 ps
TNS                         0 ps        0 ps
Worst hold (ideal clocks)   -13.0 ps    -13.1 ps
Cells after placement       81,675      81,642
Area after placement        16,849 um2  16,887 um2
Utilization after placement 60.1%       60.3%
SLVT share                  3.8%        1.9%
Scan flops not SDFHx1 LVT   133         339
=========================== =========== ===========

After repair 331 scan flops are larger than SDFHx1 and 28 are SLVT, and the share of SLVT cells in the
whole block halved. The worst endpoint moved from the multiplier in ``u_psf_eval/u_pixel`` to the second
adder stage of a lane::

    gen_lane[2].u_lane/u_add/y[13]$_DFF_P_/D              1056.8 1001.5   55.3 (MET)
    gen_lane[2].u_lane/u_mul/rounded_2[23]$_DFF_P_/D      1057.5 1001.7   55.8 (MET)
    u_psf_eval/u_pixel/u_s_mul/rounded_2[23]$_DFF_P_/D    1057.6  997.8   59.8 (MET)

The same run passed the bench, the equivalence check of the placed netlist against the RTL, the early
sign-off checks (lock, placement, sdc, constrained, exceptions) and the floorplan check (43 items). As in
r001, no clock tree, routing or drop analysis was run, and the chains are not stitched.
