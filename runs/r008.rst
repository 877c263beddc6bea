r008: a lighter clock tree, and make signoff from a clean checkout
==================================================================

The power ratio check, run for the first time on the r007 netlist, gave idle standard-cell power of
19.74% of full load (limit 15%) and quarter load 40.04% (limit 40%). Its breakdown put the clock tree
above the clock gates at 1.78 mW, 13.3% of full load, on its own. That tree runs at the full rate in every
mode and reaches the 395 clk gates, the 364 ungated registers and the eight SRAM clock buffers.

Three trees were built side by side from the r007 placement and their always-running part priced with
the timer at the typical corner on extracted parasitics, with the clock at its full rate:

=============================== ============ ============ ============ ============
Tree                            r007         slew 100     slew 100,    slew 80,
                                                          40 sinks,    30 sinks,
                                                          60 um        50 um
=============================== ============ ============ ============ ============
cells above the gates           163          135          96           131
power above the gates           1.754 mW     1.412 mW     1.409 mW     1.385 mW
setup WNS, slow, final          +34.5 ps     +13.6 ps     +31.3 ps     +44.6 ps
hold WNS, fast, final           +10.2 ps     +10.3 ps     +9.7 ps      +9.4 ps
=============================== ============ ============ ============ ============

The last one was kept (commits 6926358 and ade60d3). ``make signoff`` was then run once in a clean
checkout of ade60d3 beside the working tree. It rebuilt everything from synthesis to GDS, with a DEF
byte for byte equal to that of the working build, and the sign-off ended::

    PASS  slack        36 of 36 items passed, 301 s
    PASS  power        4 of 4 items passed, 1358 s
    PASS  mutants      2 of 2 items passed, 1413 s
    PASS  ir           2 of 2 items passed, 1459 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS fennel_lfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +49.2 ps and hold +9.3 ps over all modes and corners and 55.0 mW at full load. The record
check held every figure within 2% of r007. Mutants now catch 29 of 30 (survivors 7, 90 and 92).

``make signoff`` then ran the project's own checks on the same netlist. It took 54 minutes in all and
failed only on the idle power ratio. The floorplan check (48 items, chains included), the four-state run
and the scan shift through all 8 chains passed. The working tree's own run of ``scripts/power_ratio.py``
on the same netlist (sha256 5f5ae5f2) gave the same ratios.

=============================== ============ ============ ============
Check                           limit        r007         r008
=============================== ============ ============ ============
idle power ratio                15%          19.74%       17.72%
quarter-load power ratio        40%          40.04%       38.55%
SLVT share                      32%          1.79%        2.60%
gated flop share                90%          97.87%       97.87%
=============================== ============ ============ ============

The idle ratio still misses. Of the 2.31 mW at idle, the tree above the gates takes 1.40 mW (10.8% of
full load), the clock gates 0.16 mW and the registers, mostly the 364 ungated ones and leakage, 0.56 mW.
A flow setting cannot take the tree much further, because every clock gate needs the clock. A coarse
gate in front of u_psf_eval's 224 clock gates, enabled while the evaluator has work, would stop most of
the tree at idle, and needs an RTL change. The miss stands in ``signoff/pending``.
