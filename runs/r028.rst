r028: the pre-route proof passes, and the ECO'd layout through make
=====================================================================

Pre-route proof
---------------

``make metal-proof`` (commit 915212d) proved the mapped netlist, with each
spare flop named after its register by the register map and the scan chains
cut, equal to the patched RTL: EQUIVALENT, exit 0, 62 s in the checker on
8 threads, 87 s for the target (``tools/logs/r028_metal_proof.txt``). The
hints are release 1.4's 25 synthesis stages with the change added to each
by ``scripts/eco_stages.py``, and the two new registers' ladder rows from
the patched RTL's synthesis. r027's hints, the patched RTL's own stages,
had left the products undecided after 1,800 and 5,400 s.

The two bad inputs of ``tests/checks/run.sh`` (MO-1) each failed the step:

  ==============================================  ==============================================
  bad input                                       what the proof printed
  ==============================================  ==============================================
  register map with ``edge_seen``'s phase          INCONCLUSIVE (exit 2) after 17 min, no
  inverted                                        relation between the registers, no difference
                                                  named; ``FAIL mapped netlist ...``
  mapped netlist with STATUS bit 2 read from       INCONCLUSIVE (exit 2) after 20 min, as above;
  the spare flop's QN (inverter left out)         ``FAIL mapped netlist ...``
  ==============================================  ==============================================

Neither run named the difference; the step fails on any exit but 0.

Layout through make
-------------------

``make metal-layout`` then routed the ECO'd layout. In ``/work/main``'s
build and in the clean checkout below, its DEF has sha256 506a8e99... and
its netlist 54fd8c38...: the same layout twice, and its figures are those
of r027's trial (36 nets rerouted, setup and hold at 1,000 MHz +31.1 and
+7.6 ps). The route stage's reports through the new pins give the slack
into the two spare flops at 1,000 MHz, which r027 had not read:

  ==============================================  ============  ================
  path (1,000 MHz, OCV)                           setup (SS)    hold (FF)
  ==============================================  ============  ================
  into ``core_rdata_q[2]`` (new read path)        +360.3 ps     +29.9 ps
  into ``spare_6_4_flop_1`` (``edge_seen``)       +492.5 ps     +13.1 ps (scan)
  into ``spare_5_4_flop_1`` (``edge_offered``)    +519.1 ps     +13.7 ps (scan)
  ==============================================  ============  ================

The two hold figures of the spare flops are their scan inputs from the
flop before them in the chain; the worst functional hold into them is
+37.7 ps (``skid_valid_q`` to ``spare_5_4_flop_1``).

Clean checkout
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of 39e3adf
with an empty build folder. It rebuilt release 1.4's layout byte for byte
(``eco/release_1.4.sha256``: both OK), built the patched RTL's synthesis,
the hints, the mapping, passed the pre-route proof from scratch, and routed
the ECO'd layout. The first grade's sign-off
(``runs/signoff/r028_fennel_lfe_metal.txt``) passed 28 checks and failed
power and IR: the configuration named the workload ``test=workload``,
which matches no run of the patched bench, whose runs carry ``+cases``.
0a8e46b names the workload by its plusargs; on the same layout
``signoff run --only power,ir`` then passed both
(``runs/signoff/r028_fennel_lfe_metal_power.txt``). The second grade
(``runs/signoff/r028_fennel_lfe_metal_1000.txt``) passed the same 28 checks,
with setup +31.1 ps and hold +7.6 ps at 1,000 MHz and 36 nets rerouted, and
failed power and IR for the same reason. Of that run's own checks, the
floorplan, mask, gating (99.08% gated), SLVT (5.07%) and four-state checks
had passed when this record was written; the scan shift, the final
netlist's equivalence, the power ratios and energy, the gate monitor and
the SRAM activity had not finished. The run is not a release record,
because power and IR failed in it.

Before and after at 900 MHz (release 1.4: r025; release 1.5: this run,
power and IR from the ``--only`` run):

  ======================================  ================  ================
  figure                                  1.4 (r025)        ECO (r028)
  ======================================  ================  ================
  setup, worst (func, SS)                 +142.1 ps         +142.1 ps
  hold, worst (func, FF)                  +7.6 ps           +7.6 ps
  power, workload                         34.282 mW         34.282 mW
  IR drop                                 1.49%             1.49%
  cycles per iteration, 1/2/3 emitters    596/1168/2071     596/1168/2071
  cells added, removed, moved, resized    -                 0, 0, 0, 0
  nets rerouted                           -                 36 (bound 70)
  wire M2 / M3 / M4                       98,616 /          98,642 /
                                          154,990 /         155,036 /
                                          118,095 um        118,154 um
  wire M5 / M6 / M7                       70,027 /          70,094 /
                                          58,881 /          58,932 /
                                          24,965 um         24,974 um
  wire, all layers                        525,574 um        525,831 um
  coverage, lines / branches              99.18% / 97.67%   99.18% / 97.67%
  mutants, all / control                  96.7% / 90.0%     96.7% / 90.0%
  ======================================  ================  ================

Masks (``scripts/mask_diff.py`` on the two GDS files): the layers that
differ are M2 to M7 and V1 to V6, with XOR areas of 0.603 (M2), 1.058 (M3),
1.735 (M4), 1.622 (M5), 1.642 (M6), 0.309 (M7), 0.022 (V1), 0.032 (V2),
0.024 (V3), 0.014 (V4), 0.012 (V5) and 0.003 um2 (V6). No front-end layer,
M1 or V0 differs.

Views
-----

``make views`` on 0a8e46b built both grades' views from the ECO'd layout
(``runs/signoff/r028_views.txt``): the outline and pins equal
``flow/outline.tsv``, every shipped SDC stands alone, and the integrator's
check timed all 170 ports as in the block at each corner, within -3.2 to
+2.7 ps (typical) and -2.8 to +2.4 ps (slow, fast), for both grades.

Not run
-------

The release bars (``signoff run --release``) of either metal grade, a
clean-checkout ``make signoff --record`` in which every check passes, and
so the release declaration; the views' bad-input cases
(``tests/checks/views.sh``) on these views.
