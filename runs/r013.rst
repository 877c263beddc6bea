r013: release 1.0 rebuilt from its tag, and the SRAM part of its power
======================================================================

Release 1.0 was built again from a fresh checkout of the tag ``release-1.0``
(b1cad0d) on a new machine, with ``make final THREADS=4``, and the power
ratio script was run on the result. The layout reached GDS in about five
minutes and came out as in r010: 89,813 routed cells, setup +37.3 ps at SS
and hold +9.5 ps at FF in the flow's final report, and the lockup path's
figures of r010 to the tenth of a picosecond. ``scripts/power_ratio.py``
gave the same figures as r010 to the last digit::

    power workload: standard cells 12.3288 mW (sequential 4.3093, combinational 5.4537, clock 2.5679, leakage 0.1568), macros 13.9346 mW not counted, 100.0% of pins annotated
    PASS idle power ratio 5.24% within 15%
    PASS quarter power ratio 29.20% within 40%

The same checkout with the clock-tree stage's fix of 6845f7b applied gave a
DEF and a routed netlist byte for byte equal to these, so the fix leaves
release 1.0's layout alone. A layout of the checkout at 8 threads and one at
4 threads were equal in r014 as well, so the thread count does not move a
layout.

The SRAM figure
---------------

The README and the integration notes of release 1.0 handed over 38.3 mW at
full load, 25.96 mW of it in the SRAMs, where the power ratio script gives
13.93 mW for them. The power folder of the sign-off's clean-checkout run of
00f86cc, whose layout is r010's, was read. Its instance table sums to
26.309 mW, and the eight macros' rows to 13.964 mW (internal 12.903 mW,
switching 0.029 mW, leakage 1.031 mW, 128.9 uW each). The report's total of
38.309 mW and its macro figure of 25.964 mW are 12.0 mW above the table,
which is ``power.macro_mw`` of the locked limits, 1.5 mW, added to each of
the eight macros. ``signoff help layout`` says that the sign-off adds that
figure to each macro's Liberty power, so the handed-over total counted the
requirements' full-load assumption for the IR budget on top of the
Liberty's own power. The static IR drop is taken with the same figures, each
macro at its Liberty power plus 1.5 mW, which is more than the requirements
assume.

The counts below come from ``tests/checks/sram_activity.sh`` on the RTL of
f3818f4, which equals release 1.0's (r014), over the workload's 14 windows
from 83,655 to 244,976 ns (145,203 cycles). The Liberty of every macro gives
1.345 pJ for each rise and each fall of a clock pin, 0.013 pJ for a toggle of
any other input and 128.9 uW of leakage. A register file has a read clock and
a write clock behind one gate, so each cycle in which it is enabled costs
5.38 pJ, and a single-port macro 2.69 pJ.

  ==========================  ======  ======  ======  =========  =========  =========
  macro                       reads   writes  clock   sign-off   power      Liberty
                              a       a       edges   table      ratio      and counts
                              window  window  a                  script
                                              window
  ==========================  ======  ======  ======  =========  =========  =========
  lane 0 register file        4,944   6,648   6,717   3.274 mW   3.265 mW   3.259 mW
  lane 1 register file        4,944   6,648   6,718   3.275 mW   3.266 mW   3.259 mW
  lane 2 register file        4,829   6,532   6,716   3.268 mW   3.265 mW   3.258 mW
  lane 3 register file        4,825   6,104   6,283   3.069 mW   3.064 mW   3.057 mW
  Gaussian table              638     0       638     0.280 mW   0.278 mW   0.273 mW
  fit state                   451     397     847     0.330 mW   0.328 mW   0.333 mW
  window bank 0               376     11      387     0.220 mW   0.220 mW   0.216 mW
  window bank 1               498     11      508     0.249 mW   0.249 mW   0.244 mW
  all eight                                           13.964 mW  13.935 mW  13.898 mW
  ==========================  ======  ======  ======  =========  =========  =========

The sign-off's table and the power ratio script take the activity of a
gate-level run of the routed netlist and agree within 0.8% for every macro,
so neither was changed. The last column is ``scripts/sram_power.py`` on the
RTL's counts at the window rate of the workload (82,851 windows a second),
which also counts the 0.013 pJ input toggles that neither timer counts.
