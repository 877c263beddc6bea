r016: release run of 1.1
========================

The release bars were applied with ``signoff run signoff/fennel_lfe.toml
--release -j 8 --out build/signoff-release`` on the result of r015, in the
same clean checkout, after it had been brought to dc8842b. The commits since
6e555f5 changed only the documents and the run records, among them
``runs/signoff.csv`` as r015 wrote it, so the layout, the constraints and the
sign-off configuration were those of r015. The run took 20 minutes and
ended::

    PASS  mutants      2 of 2 items passed, 1162 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS fennel_lfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check held all 30 figures of r015 within 2%, and the figures came
out equal to r015's (setup +22.7 ps, hold +9.1 ps, 34.0 mW).
``signoff/pending`` was empty. An excerpt of the report is
``runs/signoff/r016.txt``.

Release 1.1 is declared on this result. Frozen, antenna, rebuilt, levels and
faults do not apply, for the reasons given in r012.
