r026: release bars, views and own-check cases of release 1.4
============================================================

Release bars
------------

``signoff run signoff/GRADE.toml --release`` was run for each grade on the
result of r025, in a clean clone of 8435ba1 that reads r025's build folder.
Its changes against 91c12b0 are ``runs/signoff.csv`` as r025 wrote it, the
report excerpts, the spare table's header line, and documents; none of them
is an input of a build stage.

Both passed, with the record check comparing every recorded figure::

    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS fennel_lfe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS fennel_lfe_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels

They took 64 and 58 minutes, beside r025's own checks. The excerpts are
``runs/signoff/r026_fennel_lfe.txt`` and ``runs/signoff/r026_fennel_lfe_1000.txt``.

Views
-----

``make views`` wrote release 1.4's views of both grades from the layout of
r025 (the same final DEF, sha256 878c1f11...) and passed every check::

    views of fennel_lfe at 1111 ps
    FIGURE views_slow port slack, views less block: -2.8 to +2.4 ps over 334 checks
    FIGURE views_typical port slack, views less block: -3.2 to +2.7 ps over 334 checks
    FIGURE views_fast port slack, views less block: -2.8 to +2.4 ps over 334 checks
    PASS outline and pins: size, 174 pin shapes and 8 macros equal to flow/outline.tsv
    views of fennel_lfe_1000 at 1000 ps
    FIGURE views_slow port slack, views less block: -2.8 to +2.4 ps over 334 checks
    FIGURE views_typical port slack, views less block: -3.2 to +2.7 ps over 334 checks
    FIGURE views_fast port slack, views less block: -2.8 to +2.4 ps over 334 checks
    PASS outline and pins: size, 174 pin shapes and 8 macros equal to flow/outline.tsv

Every shipped SDC of both grades stands alone in the SDC check. The spares
add no path to a port, and the port figures lie within 5 ps of the block's
own timing at every corner.

Own checks on their bad inputs
------------------------------

``tests/checks/run.sh build/fennel_lfe/final/final.v`` was run on the same
layout, with the views above for the views' cases, in 1 hour 56 minutes,
beside the sign-off runs. All 31 cases failed as named, among them the two
new spare cases::

    spares_ring_group_removed: spare_ring0 removed, 28 cells
      FAIL  u_ring_node: 2 spare flops on ring_clk within 15 um of its cells, bound 4 (its flops: ring_clk 368)
    spares_cfg_regs_bare: spare_6_3, spare_6_4, spare_6_5, spare_ring0, spare_ring1 removed, 140 cells
      FAIL  u_cfg_regs: 0 spare gates within 15 um of its cells, bound 40
      FAIL  u_cfg_regs: 0 spare flops on clk within 15 um of its cells, bound 4 (its flops: clk 353, ring_clk 151)

Early checks
------------

``make early`` passed its early sign-off checks for both grades on the
placed DEF with the spares (lock and placement).

CI
--

``.ci/run`` in a clean clone of 8435ba1, with an empty build folder and an
empty HOME, passed in 35 minutes (2,107 s) beside the release runs: lock,
design, bench, coverage, mutants and both planted faults on ``fennel_lfe``,
lock, design and bench on ``fennel_lfe_1000``, the gate monitor, synthesis and
placement with the spares, the placed netlist's equivalence to the RTL, the
early checks, the floorplan check and the spare check.
