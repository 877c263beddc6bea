r027: first metal-only ECO of the edge-seen bit on release 1.4's layout
========================================================================

Release 1.4's final DEF and netlist in the build folder matched
``eco/release_1.4.sha256`` (DEF 878c1f11..., netlist 2743de74...).
On it the netlist patch ``eco/edge_seen.cells`` (12 gates, 2 flops) was
bound to spares by ``scripts/metal_map.py`` and applied by the stage
``metal_map`` (commit afb168e). The route stage of the same commit was run
once by hand, outside make, because the pre-route proof below had not
passed. It wrote the ECO'd DEF, netlist and SPEF and then stopped in its
report step on a Tcl scoping error, fixed in 2795edc. The GDS, picture,
spare table and sign-off runs below were made from that layout. This is a
trial layout, not a release: ``make metal-layout`` refuses to route before
the proof passes.

Mapping and routing
-------------------

The mapping took the nearest free spares in reach of each unit, all in
four groups: ``spare_5_3`` and ``spare_5_4`` beside ``res_out``,
``spare_6_4`` and ``spare_ring1`` beside ``cfg_regs`` (the ring group's
gates serve any unit; its flops were not used). The Manhattan length from
each spare to the other ends of its nets is 576 um in all. The edits
changed the pins of 35 nets, as the spec derives. The router's incremental
session reported no overflow and no violation::

    metal_route: follow_edits overflow 0.0 edges 0 violations 0 setup 27.7 hold 6.7 tns 0.0
    check_wiring: 0 faults.

Of 98,696 nets, 36 have other wires than in release 1.4: the 12 new nets,
the 23 existing nets whose pins changed, and one neighbour (``_3528_``).

Sign-off, in parts
------------------

``signoff run signoff/fennel_lfe_metal.toml --only equiv,rtl,frozen,structure``
(``runs/signoff/r027_fennel_lfe_metal_logic.txt``)::

    PASS  structure    7 of 7 items passed, 113 s
    PASS  frozen       7 of 7 items passed, 476 s
    PASS  rtl          7 of 7 items passed, 1463 s
    ERROR equiv        5 of 6 items passed, 1588 s
            error registers: 455 of 18492 registers' next states are undecided: gen_lane[0].u_lane.u_mul.high_product_1[10], ...

``frozen`` held base layers, placement, clock tree, ports, pins, pin order
and outline with no exception, and the goals read::

    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=36

``rtl`` paired both spare flops with their RTL registers and passed, with
1,090 of 56,175 compare points, all in the multipliers, resting on random
cycles. ``equiv`` compares the final netlist with ``files.synth``, the
patched RTL resynthesized. That synthesis built the multipliers differently
from release 1.4's, and 455 multiplier registers stayed undecided. The
failure is in the choice of the reference netlist, not in the change: every
undecided register lies outside the patch. With the mapped netlist of the
stage ``metal_map`` as ``files.synth``, in a copy of the configuration, the
same layout passed every item of ``equiv`` in 105 s and ``size`` read 93,088
cells. The metal configurations now name that netlist.

``signoff run signoff/fennel_lfe_metal_1000.toml --only slack,electrical,clocks``
(``runs/signoff/r027_fennel_lfe_metal_1000_timing.txt``) passed slack and
electrical. From the timer's endpoint lists (SS and FF, OCV, both modes):

  ====================================  ==================  ==================
  figure at 1,000 MHz                   1.4 (r025)          trial ECO (r027)
  ====================================  ==================  ==================
  setup, worst (func, SS)               +31.1 ps            +31.1 ps
  hold, worst (func, FF)                +7.6 ps             +7.6 ps
  setup into ``core_rdata_q[2]``        not a new path      +360.2 ps (SS)
  cells added, removed, moved, resized  -                   0, 0, 0, 0
  nets rerouted                         -                   36 (bound 70)
  masks re-cut                          -                   M2 to M7, V1 to V6
  ====================================  ==================  ==================

The endpoint lists hold the worst endpoints of each group, so no path into
``spare_5_4_flop_1`` or ``spare_6_4_flop_1`` D appears in them; their slack
was not read.

Masks
-----

``scripts/mask_diff.py`` on the 1.4 and trial GDS (13.6 s) found every
front-end layer, M1, V0 and M8 to M9 unchanged, and these layers changed
(XOR area in um2): M2 0.603, V1 0.022, V2 0.032, M3 1.058, V3 0.024,
M4 1.735, V4 0.014, M5 1.622, V5 0.012, M6 1.642, V6 0.003, M7 0.309. The
long nets between ``res_out`` and ``cfg_regs`` went up to M7, so 12 masks
are re-cut. A second route of the same edits, outside make, held every
changed net to M2 to M4 (``set_net_routing``). It rerouted 38 nets and
still changed M5 to M7, because the changed nets of release 1.4 lose their
old wires on those layers when they are routed again, so it was not kept.
Fewer masks need those nets' old wires kept and only the new branches
added. That route's own report read a setup slack of +357.8 ps into
``core_rdata_q[2]`` (SS) and a hold slack of +13.1 ps on the scan path into
``spare_6_4_flop_1`` (FF), with no DRC or antenna violation.

Spares
------

The spare check on the trial DEF with ``--used`` passed: 14 spares used, the
rest unchanged, both used flops still in their chains, every unit within its
bounds by the new reach. The table ``runs/spares.tsv`` was regenerated from
the trial DEF with the ``use`` column. ``u_res_out`` keeps 191 gates and 20
flops in reach, ``u_cfg_regs`` 94 gates and 5 flops of ``clk``.

Pre-route proof
---------------

``make metal-proof`` renamed the two spare flops after their registers
(phase same) and ran the equivalence against the patched RTL. It ended
without an answer after its 1,800 s budget (exit 2), with 45 points open,
all in ``u_psf_eval``'s multipliers. Two more hint sets gave the same
verdict (``tools/logs/r027_metal_proof.txt``). The proof is therefore not
passed, and neither is the case that must see it fail with a phase
inverted, which was not run.

Not run
-------

The bench, faults, coverage and mutants ran on the patched RTL and bench
(all passed: bench 16 of 16 in both grades, faults 5 of 5, coverage 99.2%
of lines, mutants 29 of 30 and 18 of 20), but not in one ``make signoff``.
Gate simulation, power, IR, DRC, LVS, timing at 900 MHz, the views and
every own check but the spare check and the mask comparison were not run
on the ECO'd layout.
