r029: power ratios of release 1.4 at SS
=======================================

The requirements give every target at SS, 0.63 V, 100 C, but
``power_ratio.py`` had read the TT Liberty alone, so the idle and
quarter-load ratios of every release so far were measured at TT. The script
now reads both corners' Liberty over the same gate-level activity and
parasitics, judges the ratios at SS and keeps the hand-off power and the
energy bound at TT (68c381b).

Run on release 1.4's layout, rebuilt by ``make final`` at a9737e3 (final DEF
sha256 878c1f11..., netlist 2743de74..., the released ones), with
``--design design.json`` and ``--design design_1000.json``, four threads each,
side by side::

    power SS idle: standard cells 2.3233 mW (sequential 0.7326, combinational 1.1936, clock 0.3973, leakage 1.8062)
    FAIL idle power ratio 21.73% above 15% at SS
    PASS quarter power ratio 39.70% within 40% at SS
    FIGURE idle_power_ratio_tt_pct 7.49
    FIGURE quarter_power_ratio_tt_pct 30.81

At 1,000 MHz the idle ratio is 20.31% and the quarter-load ratio 38.81%.

  ===================  ===========  ===========  ===========  ===========
  figure               900 MHz, TT  900 MHz, SS  1,000, TT    1,000, SS
  ===================  ===========  ===========  ===========  ===========
  full load            11.272 mW    10.689 mW    12.503 mW    11.713 mW
  idle                 0.845 mW     2.323 mW     0.912 mW     2.379 mW
  leakage at idle      0.212 mW     1.806 mW     0.212 mW     1.806 mW
  idle ratio           7.49%        21.73%       7.30%        20.31%
  quarter-load ratio   30.81%       39.70%       30.69%       38.81%
  ===================  ===========  ===========  ===========  ===========

Leakage is 8.5 times that at TT, while the switching power falls by about
the square of the supply ratio, so at idle leakage is 78% of the power. The
idle target is missed at both clocks and the quarter-load target is met by
0.3% at 900 MHz.

Of the 0.88 mW that the libraries' state-averaged leakage gives the routed
cells at SS, LVT logic holds 0.31 mW, LVT registers 0.24 mW and the 3,538
SLVT logic cells 0.17 mW. The same cells in RVT would leak 0.10 mW, so the
fix is a higher threshold on every cell that has the slack for it
(r030).
