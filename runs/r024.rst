r024: release bars, views and own-check cases of release 1.3
============================================================

Release bars
------------

``signoff run signoff/GRADE.toml --release`` was run for each ECO grade on
the result of r023, in the same checkout brought to 09ce844, whose changes
against 136da61 are ``runs/signoff.csv`` as r023 wrote it, the pictures, the
report excerpts, the documents, r022's record, CI's package list and the
views' own-check cases. None of them is an input of a build stage. Both
passed, with the record check comparing every recorded figure::

    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS fennel_lfe_eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS fennel_lfe_eco_1000: 31 passed; not applicable: antenna, rebuilt, levels

They took 22 minutes 38 seconds and 24 minutes 34 seconds. The excerpts are
``runs/signoff/r024_fennel_lfe_eco.txt`` and
``runs/signoff/r024_fennel_lfe_eco_1000.txt``.

Views
-----

``make views`` in the same checkout wrote release 1.3's views of both grades
from the ECO'd layout, in 3 minutes 26 seconds, and passed every check::

    views of fennel_lfe_eco at 1111 ps
    FIGURE views_slow port slack, views less block: -4.3 to +2.9 ps over 334 checks
    FIGURE views_typical port slack, views less block: -4.3 to +3.3 ps over 334 checks
    FIGURE views_fast port slack, views less block: -3.5 to +2.6 ps over 334 checks
    PASS outline and pins: size, 174 pin shapes and 8 macros equal to flow/outline.tsv
    views of fennel_lfe_eco_1000 at 1000 ps
    FIGURE views_slow port slack, views less block: -4.3 to +2.9 ps over 334 checks
    FIGURE views_typical port slack, views less block: -4.3 to +3.3 ps over 334 checks
    FIGURE views_fast port slack, views less block: -3.5 to +2.6 ps over 334 checks
    PASS outline and pins: size, 174 pin shapes and 8 macros equal to flow/outline.tsv

The figures equal release 1.2's (r021), since the ECO added no path to a
port. Every shipped SDC of both grades stands alone in the SDC check. The
outline check now runs for each grade's LEF.

Own checks on their bad inputs
------------------------------

``tests/checks/run.sh build/fennel_lfe/final/final.v`` was run on release
1.2's layout, with release 1.3's views for the views' cases, in 38 minutes.
All 29 cases failed as named, among them the two new gate monitor cases
(``gate_top_elsewhere``, a bench top that does not define the bench's top
module, and ``gate_top_compiled_out``, a monitor instance that is never
compiled). A first call without the netlist argument reported its two
power cases as not run and was stopped.
