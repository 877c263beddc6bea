r022: the edge flag ECO on release 1.2's routed database, first attempt
=======================================================================

The patched RTL (``eco/edge_flag_rtl.patch`` applied to a copy under
``build/fennel_lfe_eco/source``) was resynthesized by the unchanged script
(``make eco-synth``, 1 min 17 s). Release 1.2's database was the one that
``make final`` gives at 8c2d963, whose final DEF and netlist equal r020's
(``sha256sum -c eco/release_1.2.sha256``). The ECO stages ran at 8 threads.

Cone
----

``scripts/eco_cone.py`` walked back from the D pin of
``u_fit_seq/status_q[7]$_DFF_P_`` in the resynthesized netlist to register
outputs:

  ==================================  ======================================
  item                                count
  ==================================  ======================================
  cells                               74: AND5 25, AND4 24, INV 14, AO32 7,
                                      AO33 2, AO21 1, AO331 1
  nets of the cone                    74
  register outputs read               198: ``kept_par`` 192 (x and y of
                                      three slots), ``kept_m`` 2, ``code_q`` 4
  ==================================  ======================================

Every input is a register's QN, so each was found in the routed database by
the register's name. The register's D pin was held low by a tie cell
(``u_fit_seq/status_q[7]$_DFF_P__3836``), which the stage removed.

Insertion and routing
---------------------

``flow/edge_insert.tcl`` placed each new cell at the mean of its placed
neighbours and legalized the 74 cells with every start cell locked; the
largest move was 1.1 um and the HPWL grew by 2.6 um. The fill was taken out
first and put back afterwards. Fill cells are named by row and site, so only
131 of 96,426 fill cells changed. The incremental detailed route settled in
four passes (26, 1, 1, 0 violations) and took under two seconds, as only the
touched nets were routed. The whole stage ran in 37 s, and the repair stage
(``flow/edge_final.tcl``) found no miss and added nothing.

Wire by layer, from the two DEFs' routed segments (291 nets differ, 74 of
them new, one gone):

  =====  ===========  ===========  ========
  layer  1.2, um      ECO, um      change
  =====  ===========  ===========  ========
  M2     97,207       97,364       +157
  M3     154,131      155,200      +1,068
  M4     117,408      117,755      +347
  M5     71,474       72,771       +1,297
  M6     60,678       60,744       +67
  M7     23,194       23,585       +392
  =====  ===========  ===========  ========

The register outputs gained loads across the cone, so most of the new wire
is on their nets, on M3 and M5.

Timing, by the flow's timer on extracted wires at 1,000 MHz:

  ==================  ============  ============
  figure              1.2 (r020)    ECO
  ==================  ============  ============
  setup, SS           +32.6 ps      +32.7 ps
  hold, FF            +8.0 ps       +8.0 ps
  shift hold, FF      +8.0 ps       +8.0 ps
  router DRC          0             0
  antenna             0             0
  cells (no fill)     92,193        92,266
  ==================  ============  ============

Sign-off, part
--------------

``signoff run signoff/fennel_lfe_eco_1000.toml --only`` with every layout
group (20 minutes) passed 20 checks, among them ``frozen``, ``equiv``,
``rtl``, ``slack`` (setup +32.8 ps, hold +8.0 ps), ``drc`` and ``lvs``::

    figures: cells_added=74 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=293

A first ``frozen`` run had failed on the tie cell alone::

    fail placement: 1 changes: u_fit_seq.status_q[7]$_DFF_P__3836 (removed)

It is now listed under ``[frozen] except`` with its reason. The fill cells
are not counted. The goals were then set from the cone (``doc/spec.rst``).
``ir`` failed to start, because the sign-off names the ECO bench's runs with
their case folder (``test=workload,cases=cases``) and ``[power] workload``
named ``test=workload``; both ECO configurations now name the run as the
sign-off does. ``goals`` failed only on the bench's cycle figures, which a
partial run does not measure.

The ECO'd netlist, with its scan chains cut, was proved equal to the patched
RTL by the equivalence script (``DESIGN_FILE=design_eco.json``).
