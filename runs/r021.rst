r021: release bars, views and own-check cases of release 1.2
============================================================

Release bars
------------

``signoff run signoff/GRADE.toml --release`` was run for each grade on the
result of r020, in the same checkout brought to 8baf6d7, whose only changes
are ``runs/signoff.csv`` as r020 wrote it, the layout picture and the report
excerpts. A first attempt stopped when the machine's disk filled with
earlier trial builds (``OSError: [Errno 28] No space left on device`` in the
coverage, DRC, gate-level, macro, mutant and RTL checks); the scratch folders
were removed and both runs were started again.

Both passed, 20 minutes each, with the record check now comparing every
recorded figure::

    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS fennel_lfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS fennel_lfe_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The excerpts are ``runs/signoff/r021_fennel_lfe.txt`` and
``runs/signoff/r021_fennel_lfe_1000.txt``.

Views
-----

``make views`` in the same checkout wrote both grades' views from the one
layout, in 3 minutes 15 seconds, and passed every check::

    views of fennel_lfe at 1111 ps
    FIGURE views_slow port slack, views less block: -4.3 to +2.9 ps over 334 checks
    FIGURE views_typical port slack, views less block: -4.3 to +3.3 ps over 334 checks
    FIGURE views_fast port slack, views less block: -3.5 to +2.6 ps over 334 checks
    views of fennel_lfe_1000 at 1000 ps
    FIGURE views_slow port slack, views less block: -4.3 to +2.9 ps over 334 checks
    FIGURE views_typical port slack, views less block: -4.3 to +3.3 ps over 334 checks
    FIGURE views_fast port slack, views less block: -3.5 to +2.6 ps over 334 checks
    PASS outline and pins: size, 174 pin shapes and 8 macros equal to flow/outline.tsv

Every shipped SDC of both grades stands alone in the SDC check. The 1,000 MHz
constraints give ``clk`` 1000 ps and bound the handshake at 900 ps, the
900 MHz ones 1111 ps and 1000 ps. The two grades' figures against their own
blocks come out alike, since a port's slack in the block and in the top moves
by the same 111 ps (``s_axis_tready``'s output setup is 266.0 ps in the block
at 1,000 MHz and 377.0 ps at 900 MHz).

Own checks on their bad inputs
------------------------------

``tests/checks/run.sh`` was run on the trial layout whose DEF and netlist are
byte for byte those of r020, with its views, in 34 minutes, and exited 0.
Each of its 27 cases failed for its named reason, the 25 of r018 and two new
ones::

    ok power_energy_bound: failed with exit 1
    ok lef_moved_pin: failed with exit 1

``lef_moved_pin`` moves ``m_axis_tdata[5]`` one track (0.144 um) east in a
copy of the LEF, and the outline check names it::

    check_lef: reference only: pin m_axis_tdata[5] M5 119.568 136.332 119.592 136.62
    check_lef: views only: pin m_axis_tdata[5] M5 119.712 136.332 119.736 136.62
    FAIL outline and pins: 1 reference rows differ (m_axis_tdata[5])

``power_energy_bound`` runs the power check at 1,000 MHz against a bound of
1,500 nJ, below the layout's 1,801.8 nJ, and it fails on the energy alone
while both ratios pass. It shows the bound is applied, not that a layout
drawing more energy is caught by its own measurement.
