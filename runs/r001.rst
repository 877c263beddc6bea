r001: first placement of the integrated block
=============================================

The integrated RTL of commit 52c39e6 was taken through synthesis, floorplan, scan swap, power grid and
placement with the flow as first written. The run fixed the core size and the first macro and pin
placement, and showed that the block places at the slow corner with margin before the clock tree.

Synthesis gave 78,707 cells with 18,420 registers and 14,974 um2 including the macros. At 54% this set
the core to 211.73 x 132.30 um, so the window banks fit under the full 10 um north channel. Every flop
was swapped to its SDFH twin after the floorplan. Placement with timing repair met the 1,111 ps clock at
the slow corner with 5% derates and 30 ps of uncertainty, with ideal clocks.

=========================== ===========
Figure                      Value
=========================== ===========
WNS, slow corner            +50.2 ps
TNS                         0 ps
Worst hold (ideal clocks)   -13.0 ps
Cells after placement       81,675
Area after placement        16,849 um2
Utilization after placement 60.1%
Die                         216.05 x 136.62 um
SLVT share                  3.8%
Flops behind clock gates    97.9% of 18,420
Placement density overflow  0.099
=========================== ===========

The closest endpoints sit at the end of the first stage of the FP32 multipliers and in the second stage
of the adders::

    u_psf_eval/u_pixel/u_s_mul/low_product_1[24]$_DFF_P_/D   1049.2  999.0   50.2 (MET)
    gen_lane[2].u_lane/u_add/y[13]$_DFF_P_/D                  1056.8 1003.8   53.0 (MET)
    gen_lane[1].u_lane/u_mul/high_product_1[35]$_DFF_P_/D    1057.0 1004.0   53.0 (MET)
    u_solver/u_divsqrt/remainder[25]$_DFF_P_/D                1058.1 1002.9   55.1 (MET)

On the worst path the valid bit that isolates the multiplier's operands fans out through two buffers and an
AND gate before the partial products start, which costs about 75 ps of the stage.

The hold misses are at the SRAM inputs (lane register files and fit state) with ideal clocks, and are left
to the repair after the clock tree. No clock tree, routing, parasitic extraction or drop analysis was run,
so the overflow and DRC columns stay empty. The scan chains were not stitched.
