r005: scan chains, clock trees and the first routed layout
==========================================================

The layout was built from commit 4030fb4 with ``make final`` in a clean build folder. The placed block of r002 was taken through the new stages: scan stitching, clock tree synthesis with
repair at both corners, routing, and the final database with its GDS and extracted parasitics. Two
trial runs, r003 and r004, set the shape of the clock tree stage before this layout was built.

Stitching puts the 18,420 scan flops into 8 chains of 2,302 or 2,303 flops. Each chain takes a strip of
the core, west to east, and runs through it in an even number of columns, so that it starts and ends at
the south edge beside the scan ports. The 521 ring-domain flops form the first segment of chain 7, and a
DLLx1 lockup latch on ``ring_clk`` joins them to the core flops. No chain ends on the first stage of a
synchronizer. The scan enable had reached its 18,843 loads through a chain of 378 buffers, 15 deep, left
by placement repair. It now has a tree of 1,024, 64 and 4 buffers.

The first clock tree left 9,100 scan inputs short of hold, because neighbours in a chain sat on different
clock leaves with 20 to 70 ps between them, against about 30 ps of clock-to-output. Hold repair added
12,294 buffers, and 9,710 once the delay cells were allowed. The chains are now put in order again after
the tree, leaf by leaf over 1,795 leaf groups, which left 2,336 ends and 3,010 buffers. The SRAM clock pins
hung on a register leaf made that leaf's buffer slow, because each pin loads as much as fifty flops. The
macros were clocked 130 ps after the flops, and the window bank inputs missed hold by 26 ps at global
route. Each macro now has a buffer of its own fed from the net above the nearest leaf buffer. The macros
still come about 40 ps after the flops that feed them, so hold repair after the tree mended 773
functional ends, worst at the window bank inputs (-42 ps), with 2,204 buffers.

=================================== =========== =========== ===========
Figure                              cts         global      final
                                                route       (after ECO)
=================================== =========== =========== ===========
Setup WNS, slow                     +29.9 ps    +10.6 ps    +10.0 ps
Setup WNS, fast                     +392.3 ps   +409.5 ps   +418.0 ps
Hold WNS, fast                      +10.0 ps    +10.3 ps    +10.3 ps
Hold WNS, slow                      +23.1 ps    +26.2 ps    +28.1 ps
Shift hold WNS, fast                +10.0 ps    +10.3 ps    +10.3 ps
Cells                               87,927      90,020      90,237
Standard cell area                  14,494 um2  14,626 um2  14,638 um2
Utilization (cells, taps, macros)   62.3%       62.8%       62.9%
Global route overflow                           0
Router violations                                           0
=================================== =========== =========== ===========

The ECO stage read the shift constraints alone on extracted parasitics, found shift hold at -28.6 ps
(fast) and -36.4 ps (slow), and mended it with 217 cells.

The figures at cts and global route are on estimated wires, and those of the final layout on extracted
parasitics. TNS is zero at every step. The clk tree has 1,761 buffers, 256 to 286 ps of latency and 30 ps
of skew, and the ring_clk tree 78 buffers, 222 to 233 ps and 11 ps. The timer puts the clk registers
73.5 ps apart with derates. The reported setup skew of 180 ps is between a clock gate's pin and the flops
behind it.

Global routing on M2 to M7 with a 20% adjustment needed four extra rounds to clear 55 overflowed edges,
and ended with 22.8% of the tracks in use. The tightest gcells, at 104%, are beside the south pins.
Detailed routing took 25 seconds and ended with no violation. The kit has no antenna rules.

Whole stages from synthesis to GDS took about four minutes on 8 threads. Cell area grew 6% from the
placed block, most of it hold buffers on the scan inputs and at the SRAM inputs.

Whole sign-off
--------------

``signoff run signoff/fennel_lfe.toml -j 8`` on this layout took 31 minutes and ended::

    FAIL  crossings    2 of 3 items passed, 127 s
            fail unlisted/func: 148 crossings with no [[crossing]] entry: u_cfg_regs.ack_q (clk) to
            u_cfg_regs.u_sync_ack.stage1 (ring_clk), u_cfg_regs.core_ok_q (clk) to u_cfg_regs.rs_ok_q (ring_clk), ...
    FAIL  sdc          19 of 21 items passed, 841 s
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns
            fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns
    FAIL  ir           0 of 2 items passed, 1400 s
            fail drop/VDD: 3.9741 % (at most 3), 27.8 mV at gen_lane[1].u_lane/u_rf/u_macro (85.74, 10.704)
            fail drop/VSS: 3.7694 % (at most 3), 26.4 mV at gen_lane[1].u_lane/u_rf/u_macro (85.74, 9.936)
    PASS  mutants      2 of 2 items passed, 1613 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fennel_lfe: run once with --record, and commit it
    SIGNOFF FAIL fennel_lfe (not signed off): 25 passed; failed: crossings, ir, sdc, record

Every other check passed, among them slack (36 items, setup +19.5 ps and hold +10.1 ps over all modes and
corners), electrical, equiv, rtl, gatesim, bench, coverage, drc, lvs, routing, grid and power (55.3 mW at
full load). The crossings were the configuration handshake in ``u_cfg_regs``, which had no entry in the
configuration. The scan ports had a functional-mode budget in the constraints but none in the
configuration. The drop is the subject of r006.
