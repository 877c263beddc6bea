r023: make signoff of release 1.3
=================================

``make signoff SIGNOFF_FLAGS=--record`` was run in a clean clone of 136da61
with an empty build folder, in 88 minutes 39 seconds. It rebuilt release
1.2's layout from the RTL and checked its final files against the hashes
that 1.2 was signed off with::

    build/fennel_lfe/final/final.def: OK
    build/fennel_lfe/final/final.v: OK

It then applied the patches of ``eco/`` to the copy, resynthesized it, ran
both ECO stages on ``build/fennel_lfe/final/final.odb`` and signed off the
ECO'd layout with both ECO configurations::

    SIGNOFF PASS fennel_lfe_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS fennel_lfe_eco_1000: 30 passed; not applicable: antenna, rebuilt, levels, record

``record`` is not applicable in a recording run. The run wrote 56 figures to
``runs/signoff.csv``, and the excerpts are ``runs/signoff/r023_fennel_lfe_eco.txt``
and ``runs/signoff/r023_fennel_lfe_eco_1000.txt``. The ECO stages gave the same
DEF as in r022.

Patches
-------

The copy under ``build/fennel_lfe_eco/source`` took these hunks, in this
order (``eco/edge_flag_rtl.patch`` first, then the others by name):

  ==============================  ================================  ==========================================
  patch                           file, hunk                        change
  ==============================  ================================  ==========================================
  ``edge_flag_rtl.patch``         ``rtl/fit_seq.sv`` -65            constant ``EDGE_HIGH`` (8.0)
                                  ``rtl/fit_seq.sv`` -116           function ``on_edge``: +0 or 8.0
                                  ``rtl/fit_seq.sv`` -472           ``on_window_edge`` over the slots below
                                                                    ``kept_m``, and bit 7 of ``status_q``
                                                                    loaded with it under code 0
  ``edge_flag_bench.patch``       ``tb/tb_result_sink.sv`` -11      constants +0 and 8.0
                                  ``tb/tb_result_sink.sv`` -160     bit 7 leaves the zero-field check; it
                                                                    must be 0 with a code other than 0 and
                                                                    equal the flag of the result's own
                                                                    positions and count
  ``edge_flag_cases.patch``       ``numeric/g0_exp.hex`` 2 hunks    3 results gain bit 7
                                  ``numeric/g5_exp.hex`` 11 hunks   28 results gain bit 7
                                  ``quarter/g0_exp.hex`` -68        1 result gains bit 7
                                  ``workload/g0_exp.hex`` -68       1 result gains bit 7
                                  ``numeric/groups.hex`` 2 hunks    group count 7 to 8, group 7's row
                                  ``numeric/g7_*.hex``, new         group 7: x and y at +0 and 8.0 in each
                                                                    slot (12 windows) and a stale edge value
                                                                    beyond ``m`` (1 window)
  ``edge_flag_model.patch``       ``model/fennel_model.py`` -24     ``FLAG_EDGE``
                                  ``model/fennel_model.py`` -335    ``on_edge`` over the kept emitters
                                  ``model/fennel_model.py`` -395    the flag set on a fitted result
                                  ``model/gen_cases.py`` -45        the edge windows' table
                                  ``model/gen_cases.py`` -149       ``edge_positions``
                                  ``model/gen_cases.py`` -281       numeric group 7, with its assertions
  ==============================  ================================  ==========================================

Every changed expectation differs from the released one in header bit 39
(status bit 7) alone. The patched generator, run in the copy, writes the
case files of the patch again unchanged (``gen_cases.py --check``).

ECO checks
----------

``frozen`` held ports, pins, pin order, outline, clock tree and placement
to release 1.2's, with only the tie cell of ``status_q[7]`` excepted. The
goals read the cone as r022 did::

    cells_added=74 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=293

``equiv`` proved the ECO'd netlist equal to the resynthesized one and ``rtl``
to the patched RTL. The two planted faults were caught in both grades::

    edge_high_compare_dropped: caught by bench:run/test=numeric,cases=cases: BENCH FAIL result stream at 91122.6 ns: header 000c014000030005: edge flag 0, but the reported positions ...
    edge_mask_dropped: caught by bench:run/test=workload,cases=cases: BENCH FAIL result stream at 36942.4 ns: header 000101c000020000: edge flag 1, but the reported position ...

Coverage of the patched RTL by the ECO bench was 99.18% of lines and 97.67%
of branches, and 29 of 30 and 18 of 20 mutants were caught. The survivors are
7, 90 and 93, as on release 1.2, and no uncovered line lies in the flag's code.

Own checks
----------

Every own check passed on the ECO'd layout. The ECO'd netlist, with its scan
chains cut, was proved equal to the patched RTL. The released bench and cases
run on the ECO'd netlist failed on exactly the results listed in
``tests/checks/edge_results.tsv``::

    PASS released bench: the 33 failing results are exactly those of tests/checks/edge_results.tsv, each in header bit 39 alone

The gate monitor was bound into the patched bench top and passed every run,
with the same counts of checked enables as on release 1.2's RTL. The SRAM
activity count equalled release 1.2's at both clocks.

  ======================================  ==================  ==================
  figure                                  1.2 (r020)          1.3 (r023)
  ======================================  ==================  ==================
  setup, hold at 1,000 MHz                +32.8, +8.0 ps      +32.8, +8.0 ps
  setup, hold at 900 MHz                  +143.8, +8.0 ps     +143.8, +8.0 ps
  IR drop VDD, VSS at 1,000 MHz           1.59%, 1.53%        1.59%, 1.53%
  standard cells at full load, 1,000      12.41 mW            12.41 mW
  standard cells at full load, 900        11.19 mW            11.19 mW
  energy over the workload, 1,000 / 900   1,801.8 / 1,805.0   1,802.0 / 1,805.1
                                          nJ                  nJ
  idle share, 1,000 / 900                 6.37 / 6.58%        6.37 / 6.58%
  quarter share, 1,000 / 900              29.99 / 30.12%      29.99 / 30.13%
  sign-off total, 1,000 / 900             36.5 / 34.2 mW      36.5 / 34.2 mW
  SLVT share                              6.46%               6.45%
  gated flops                             99.47%              99.47%
  cells routed                            92,193              92,266
  scan chains                             8 of 2,305          8 of 2,305
  ======================================  ==================  ==================

At 1,000 MHz the standard cells draw 12.4098 mW against 12.4088 mW on release
1.2's layout, so the ECO's 74 cells take about 1 uW on the workload.

Not run here
------------

The release bars and the views ran afterwards on this result (r024). The
unit testbenches were not run, as they read the released ``rtl/``.
