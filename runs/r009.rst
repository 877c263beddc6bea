r009: frozen outline, shift clocks in step, register file vias, timer correlation
=================================================================================

The flow changes of commits 83f4c2e to 9810cd3 were built on the RTL of r008 (synth.v sha256 43d0d8fd),
so the layout differs from r008's only by them. The floorplan and
scan databases came out byte for byte equal to r008's. The layout was built with ``make THREADS=4 final``
in 6 minutes from the floorplan on, and judged with ``signoff run signoff/fennel_lfe.toml --only slack``
and ``--only ir``.

Frozen outline
--------------

The floorplan now takes ``DIE_AREA`` and ``CORE_AREA`` from ``flow/settings.mk`` instead of sizing the
core from the synthesized area. With r008's netlist the outline is unchanged (216.054 x 136.620 um, core
211.734 x 132.300 um), and the floorplan log and the floorplan check both give the starting utilization::

    floorplan: cells and macros 15113.2 um2, core 211.734 x 132.300 um, starting utilization 53.95% against 54%
    FIGURE starting_utilization_pct 53.95
    PASS  starting utilization 53.95% against 54%, at most one point off

The check also holds the die of both DEFs and the rows to the settings. The placed DEF with a die 2.16 um
wider failed as it should (exit 2)::

    FAIL  placed die 216.054 x 136.620 um as set: DEF has (0.000 0.000) (218.214 136.620)

That case is in ``tests/checks/run.sh`` as ``floorplan_moved_die``. With a target of 56% the utilization
item failed too (``FAIL  starting utilization 53.95% against 56%, at most one point off``).

Shift clocks
------------

``constraints/shift.sdc`` bounded the paths between ``ring_clk`` and ``clk`` to 5 ns with
``-ignore_clock_latency`` and dropped their hold, although the tester drives both clocks with their rising
edges together. Both pairs of exceptions are gone, so shift times the two clocks as one synchronous pair on
their propagated trees, and only the case analysis of ``scan_en`` and ``test_mode`` remains. The lockup
path (``scan_lockup/Q`` to ``u_solver/u_mul/low_product_1[3]``) now has hold checked:

========================= ============ ============ ============ ============
Lockup path, shift        setup, slow  hold, slow   setup, fast  hold, fast
========================= ============ ============ ============ ============
r008, sign-off            +4831.7 ps   not checked  +4906.3 ps   not checked
r009, flow                +4805.2 ps   +5032.8 ps   +4877.5 ps   +5014.2 ps
r009, sign-off            +4805.3 ps   +5033.1 ps   +4877.6 ps   +5014.1 ps
========================= ============ ============ ============ ============

The handshake paths between the clocks came into view as well. Before the shift-mode hold ECO, 84
endpoints missed hold, most of them ``u_cfg_regs`` registers fed from the other clock
(``u_cfg_regs/u_sync_req/stage1`` by 19.5 ps, ``wdata_q[45]`` by 18.7 ps at the fast corner). The ECO
mended all of them with 475 hold buffers and 76 resized cells, against 233 and 42 in r008. At the sign-off
the worst of these paths holds by +25.9 ps (fast) and +70.0 ps (slow).

The stages before the ECO read the shift constraints over the functional ones and so still inherit the
functional exceptions between the clocks. Only the ECO and the final report see shift as its own mode.

Register file vias
------------------

The register files end 18.96 um up, and the VSS strap of M6 above them runs from 19.296 um. The core grid
stopped 0.5 um short of every macro, so its M5 straps began at 19.532 um, and five vias between M5 and M6
were dropped (PDN-0110). The register files now have a grid of their own with a top halo of 0.2 um. That
added exactly the five VSS vias and changed no other via. ``flow/check_log.sh`` now fails a stage on
PDN-0110 (the r008 log fails it).

======================== ================ ================
Figure                   r008             r009
======================== ================ ================
PDN-0110 in the pdn log  5                0
VSS vias M5 to M6        1,128            1,133
Static drop, VDD         2.4263%          2.4263%
Static drop, VSS         2.3417%          2.3417%
======================== ================ ================

The worst drop does not move, because it lies inside the register file of lane 3 at (174.887, 9.936),
which draws its current through the M6 straps that cross it, while the five vias sit above the macro.
The sign-off gave::

    drop/VDD: 2.4263 % (at most 3), 17 mV at gen_lane[3].u_lane/u_rf/u_macro (174.887, 10.704)
    drop/VSS: 2.3417 % (at most 3), 16.4 mV at gen_lane[3].u_lane/u_rf/u_macro (174.887, 9.936)

The drop near the five vias themselves was not measured.

Timer correlation
-----------------

The sign-off was run on the r008 layout to have both timers on one layout (setup +49.2 ps, hold +9.3 ps,
as in r008's record). The flow's timer was then run on the same database with one input of the sign-off
changed at a time. The paths compared were the sign-off's worst,
``gen_lane[0].u_lane/u_add/normalized_2[3]`` to ``y[20]``, the flow's worst,
``u_solver/u_sequencer/op_b_select[5]`` to ``u_solver/u_mul/low_product_1[30]``, and every endpoint of
both reports.

====================================== =========== =========== =========== ====================
Flow's reading of the r008 layout      setup, SS   hold, FF    setup, FF   endpoints, mean gap
====================================== =========== =========== =========== ====================
as built                               +44.6 ps    +9.4 ps     +405.1 ps   -9.2 ps
with the sign-off's parasitics         +49.2 ps    +9.3 ps     +406.1 ps   -2.8 ps
and the SDC read over them             +49.2 ps    +9.3 ps     +418.8 ps   -2.8 ps
and joint inputs timed one at a time   +49.2 ps    +9.3 ps     +419.2 ps   -0.1 ps
sign-off                               +49.2 ps    +9.3 ps     +419.2 ps
====================================== =========== =========== =========== ====================

Three causes were found. The router's own extraction gave 90.4 pF of wire capacitance against 80.8 pF from
OpenROAD's, which the sign-off uses. Via resistances were not the cause, since the flow already carried the
kit's values (17.2 ohm on V1 to V3 down to 6.3 ohm on V8) on its cut layers. Second, the flow read the
constraints before any parasitics, so the port budgets counted from a reference register chosen on no wires,
which moved the fast-corner setup of the port paths by 14 ps. Third, the router times the inputs of a gate
that carry one signal as switching together, and the sign-off one at a time. On the worst path itself that
made no difference, but ``low_product_1[28]`` read 55.2 ps against 63.5 ps, mostly in ``_5306_``
(OA331x1, 44.2 against 39.7 ps) and ``_5347_`` (AO221x1, 37.9 against 34.4 ps). With the flow's own
library set, OpenSTA gave the sign-off's +49.2 ps exactly, so the libraries, derates and clock latency
were not at fault. In shift the flow timed the same 37,716 hold endpoints as the sign-off.

The ECO and the final stage now extract the routed DEF with OpenROAD (``flow/extract.tcl``, with the kit's
via resistances from its ``setRC.tcl``), read the constraints over the parasitics and the parasitics again,
and time joint inputs one at a time. Repair before routing keeps the router's default. A build with joint
inputs timed one at a time in every stage met the sign-off at +43.6 ps, so that pessimism is worth 5.6 ps
of real slack and was kept before routing.

Results
-------

================================= ============ ============
Figure                            r008         r009
================================= ============ ============
Setup, func, slow (flow)          +44.6 ps     +49.2 ps
Setup, func, slow (sign-off)      +49.2 ps     +49.2 ps
Setup, func, fast (flow)          +405.1 ps    +419.2 ps
Hold, func, fast (flow)           +9.4 ps      +9.3 ps
Hold, func, slow (flow)           +26.6 ps     +26.4 ps
Hold, all modes (sign-off)        +9.3 ps      +9.3 ps
Setup, shift, slow / fast (flow)  +4566.8 ps   +4571.7 / +4758.2 ps
Hold, shift, slow / fast (flow)   +26.6 / +9.4 +26.4 / +9.3 ps
Starting utilization              53.95%       53.95%
Utilization after placement       60.29%       60.29%
Utilization after routing         62.83%       62.89%
Cells after routing               90,247       90,489
Global route overflow             0            0
Router violations                 0            0
================================= ============ ============

The sign-off's slack item passed 36 of 36 items, with setup +49.2 ps and hold +9.3 ps over all modes and
corners. Shift setup is +4570.5 ps at SS and +4757.6 ps at FF.

What was not checked
--------------------

Only the slack and ir items of the sign-off were run. The sdc, constrained, exceptions, crossings, clocks,
drc and lvs items have not seen the new shift constraints, the smaller halo or the extra hold buffers, and
the record check was not run against ``runs/signoff.csv``. Of ``tests/checks/run.sh`` only the new
floorplan case was run, by hand. The ring output ports and the D input of the lockup latch still read up to
22 ps worse in the flow than at the sign-off, with over 4.7 ns of slack. The comparison above
used a new slack run on the r008 layout, because the sign-off reports kept from earlier were of r005.
