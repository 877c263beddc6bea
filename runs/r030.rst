r030: leakage stage, release 1.6's layout signed off with both ratios at SS
===========================================================================

Release 1.4 misses the idle target at SS (21.73% at 900 MHz, r029), because
leakage there is 78% of the idle power. The flow gained a leakage stage
between the route and the ECO stage (c115bf6). It moves every cell with the
setup slack for it one threshold up, SLVT to LVT and LVT to RVT, and takes
back the swaps along every path that falls under 20 ps of setup at SS and
1,000 MHz or 3 ps of hold at FF. The thresholds share footprints and pins, so
no cell moves and no wire changes. Synthesis, placement and routing are
byte-identical to release 1.4's.

The first local run took back no swap at all: the database keeps a cell's
name with its brackets and slashes escaped, the timer gives it unescaped, and
the take-back looked the timer's names up in the database's. The 50 ps pass
then left the worst path at 7.6 ps, and the pass was taken back whole. With
the names mapped through the database, the same pass took back 308 swaps and
kept the floor::

    leakage: threshold 400 ps, registers 1, 30862 moved, 0 taken back, setup 30.7 ps, hold 7.6 ps
    leakage: threshold 100 ps, registers 1, 11528 moved, 0 taken back, setup 32.0 ps, hold 7.1 ps
    leakage: threshold 70 ps, registers 1, 6401 moved, 0 taken back, setup 21.4 ps, hold 7.1 ps
    leakage: threshold 50 ps, registers 1, 3138 moved, 308 taken back, setup 20.0 ps, hold 7.1 ps
    leakage: threshold 30 ps, registers 0, 2713 moved, 4052 taken back, setup 20.0 ps, hold 7.1 ps

The stage swapped 68,874 cells from LVT to RVT, 427 from SLVT to RVT and 553
from SLVT to LVT. RVT scan flops need more hold time at the scan input, which
left the shift mode at -91.7 ps of hold at SS (-60.6 ps at FF) until the ECO
stage's repair, which added 465 cells and ended at +7.1 ps. The fill placer
refused LVT fill between RVT cells, so the ECO stage now refills with RVT
fill as well.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 29957af with
an empty build folder. Its layout is the local one byte for byte (final DEF
sha256 3e07928a..., netlist 395cf07e...), and its leakage stage printed the
same lines. It took 106 minutes::

    SIGNOFF PASS fennel_lfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS fennel_lfe_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS spare cells: 1036 cells in 37 groups, 0 used, every unit within bounds
    PASS gated flop share 99.08% at least 90%
    PASS slvt share 4.02% within 32%
    PASS xstate
    PASS scan shift
    [eqcheck] Verdict: EQUIVALENT (exit 0)
    power of fennel_lfe
    PASS workload energy 1743.7 nJ within 1948 nJ at TT
    PASS idle power ratio 14.51% within 15% at SS
    PASS quarter power ratio 35.10% within 40% at SS
    power of fennel_lfe_1000
    PASS workload energy 1742.2 nJ within 1948 nJ at TT
    PASS idle power ratio 13.68% within 15% at SS
    PASS quarter power ratio 34.59% within 40% at SS

The floorplan check, the gate monitor over every bench run and the SRAM
activity count passed for both grades as well. The report excerpts are
``runs/signoff/r030_fennel_lfe.txt`` and ``runs/signoff/r030_fennel_lfe_1000.txt``,
and ``runs/signoff.csv`` holds the recorded figures.

``make views`` on the same layout (built at the same inputs in the working
tree) wrote both grades' views and passed every check: outline and pins equal
to ``flow/outline.tsv``, every shipped SDC standing alone, and the ports
timed within -3.2 to +2.8 ps of the block at all three corners. The nine bad
inputs of ``tests/checks/views.sh`` failed as they must.

Figures
-------

Power at SS is ``power_ratio.py``'s, with TT beside it for the hand-off.

  =============================  ================  ================
  figure                         release 1.4       release 1.6
  =============================  ================  ================
  setup at 1,000 / 900 MHz       +31.1 / +142.1    +20.0 / +131.0
                                 ps                ps
  hold, both modes               +7.6 ps           +7.1 ps
  IR drop VDD at 1,000 MHz       1.59%             1.59%
  routed cells                   93,088            92,904
  RVT / LVT / SLVT cells         0 / 88,369 /      69,300 / 19,865
                                 4,719             / 3,739
  SS leakage at idle             1.806 mW          0.845 mW
  idle at SS, 900 / 1,000 MHz    21.73% / 20.31%   14.51% / 13.68%
  quarter at SS, 900 / 1,000     39.70% / 38.81%   35.10% / 34.59%
  full load at TT, 900 / 1,000   11.27 / 12.50     10.81 / 12.00
                                 mW                mW
  idle at TT, 900 / 1,000        0.84 / 0.91 mW    0.73 / 0.80 mW
  energy at TT, 900 / 1,000      1,818.4 /         1,743.7 /
                                 1,815.5 nJ        1,742.2 nJ
  sign-off power, 900 / 1,000    34.3 / 36.6 mW    33.8 / 36.1 mW
  =============================  ================  ================

The 1,000 MHz grade gave up 11 ps of setup to the floor of the leakage
stage. Leakage at idle fell by 53% at SS. The standard cells' full-load power
at TT fell by 4%, in the registers and the logic, while the clock tree's
stayed within 0.5%.

The power check's full-rate bad input, run alone on the same netlist, fails
at SS as it must::

    PASS idle power ratio 14.72% within 15% at SS
    FAIL quarter power ratio 100.00% above 40% at SS

``tests/checks/run.sh`` on the same netlist then ran every bad input of the
project's own checks, the full-rate and energy-bound power cases at the new
corners among them, in 84 minutes: all 35 failed for their given reasons, and
none was wrong. The metal-only ECO's two cases now stand in
``tests/checks/metal_proof.sh`` and were not run.

CI
--

``.ci/run`` in a clean clone of 0a99e6e, with an empty HOME, passed in 13
minutes 20 seconds: the bench groups of both configurations, the gate
monitor, the flow to placement, the placed netlist proved equal to the RTL,
the early sign-off of both grades on the placed DEF (both ``SIGNOFF
PARTIAL`` with every check that it ran passed) and the floorplan and spare
checks.

Not run on this layout: the release bars (``signoff run --release``).
