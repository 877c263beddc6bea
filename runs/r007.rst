r007: whole sign-off passes
===========================

The layout of commit 37bc334 was built with ``make final`` in a clean checkout and signed off there with
``signoff run signoff/fennel_lfe.toml -j 8 --record``, which took 26 minutes. The DEF came out byte for
byte equal to that of the working build at the same commit. The run wrote ``runs/signoff.csv``, against
which later runs are held. It ended::

    PASS  crossings    5 of 5 items passed, 134 s
    PASS  slack        36 of 36 items passed, 311 s
    PASS  sdc          21 of 21 items passed, 867 s
    PASS  drc          3 of 3 items passed, 1206 s
    PASS  power        4 of 4 items passed, 1216 s
    PASS  ir           2 of 2 items passed, 1348 s
    PASS  gatesim      20 of 20 items passed, 1403 s
    PASS  mutants      2 of 2 items passed, 1557 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fennel_lfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The checkout had no locked limits beside it, so the lock check found nothing to compare there. The lock
check passed in the working tree on the same files.

================================ ============ ============
Figure                           r005         r007
================================ ============ ============
Setup slack, all modes           +19.5 ps     +44.0 ps
Hold slack, all modes            +10.1 ps     +10.1 ps
Static drop, VDD / VSS           3.97/3.77%   2.43/2.34%
Full-load power (TT)             55.3 mW      55.3 mW
Standard cell area               14,638 um2   14,639 um2
Cells after routing              90,237       90,213
Router violations                0            0
Global route overflow            0            0
================================ ============ ============

The flow's own timer puts the worst setup slack at +34.5 ps on the slow corner, against the sign-off's
+44.0 ps. The difference was not examined. Coverage
stands at 99.06% of lines and 97.48% of branches. Mutants score 93.3% (28 of 30) overall and 90% (18 of 20)
on control, with survivors 7, 15, 90 and 92. Each survivor was simulated through every bench run with every output
port compared on every clock edge against the unmutated design, and none differed. Power and drop rest on the SRAMs' Liberty, which the sign-off marks as an estimate, and the SRAMs
have no layout, so DRC and LVS took them as their LEF pins.
