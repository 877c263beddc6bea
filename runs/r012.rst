r012: release run
=================

The release bars were applied with ``signoff run signoff/fennel_lfe.toml
--release -j 8`` on the result of r010, in the same clean checkout, after it
had been brought to 32888b7. The commits since b1cad0d changed only the views
scripts, the documents and the run records, among them ``runs/signoff.csv``
as r010 wrote it, so the layout, the constraints and the sign-off
configuration were those of r010. The run took 28 minutes and ended::

    PASS  mutants      2 of 2 items passed, 1625 s
    PASS  ir           2 of 2 items passed, 1684 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS fennel_lfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check held all 30 figures of r010 within 2%, and the figures came
out equal to r010's (setup +37.4 ps, hold +9.5 ps, 38.3 mW).
``signoff/pending`` was empty. An excerpt of the report is
``runs/signoff/r012.txt``.

The release is declared on this result. Frozen, antenna, rebuilt, levels
and faults do not apply: the block has no frozen ECO configuration, the kit
has no antenna rules, no views are committed, the block has no hardened
partitions and the project lists no faults of its own.
