r025: make signoff of release 1.4
=================================

``make signoff SIGNOFF_FLAGS=--record`` was run in a clean clone of 91c12b0
with an empty build folder and an empty HOME, in 4 hours 2 minutes (14,493 s), beside the trial and release runs, the
own-check cases and CI, which shared the machine. It built the
layout from the RTL, with the spare groups inserted at placement, and signed
it off with both base configurations::

    SIGNOFF PASS fennel_lfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS fennel_lfe_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` is not applicable in a recording run. The run wrote the figures of
both configurations to ``runs/signoff.csv``, and the excerpts are
``runs/signoff/r025_fennel_lfe.txt`` and ``runs/signoff/r025_fennel_lfe_1000.txt``.
Every own check passed on the routed layout, for each grade where it depends
on one:

    floorplan check        51 passed, start utilization 54.47% (54.93% with the spares)
    spare check            50 passed, every unit within bounds
    gated share            99.08%, the 74 spare flops among the ungated
    SLVT share             5.07%
    four-state run         PASS xstate
    scan shift             8 chains of 2,314 or 2,315, 18,514 flops
    equivalence            final netlist, scan inputs tied, EQUIVALENT to the RTL
    power, 900 MHz         idle 7.49%, quarter 30.81%, energy 1,818.4 nJ
    power, 1,000 MHz       idle 7.30%, quarter 30.69%, energy 1,815.5 nJ
    gate monitor           every bench run, both grades
    SRAM activity          equal to the committed counts, both grades

A first recording run on 6e36f50 was stopped during routing, because the
same layout's power check had just failed in a trial run: the spare gates'
888 open outputs had raised the timer's count of unannotated drivers from
148 to 1,036, over the check's bound of 1% of 98,684 nets. The check now
counts an output that drives no net apart (91c12b0). A trial sign-off of
``fennel_lfe_1000`` on the same layout, built in the working tree, had passed
with 30 checks and its record check against release 1.2's figures; the final
DEF and netlist of r025 are equal to it byte for byte (sha256 878c1f11...,
2743de74...).

Layout
------

The flow's own figures, on the estimated wires before routing and on the
extracted wires after, at 1,000 MHz:

  =========  ========  ========  ========  ===========  ===========
  stage      cells     setup,    hold FF,  utilization  note
                       ps        ps
  =========  ========  ========  ========  ===========  ===========
  place      83,818    +54.0     -11.3     61.3%        spares in
  cts        90,046    +10.2     +6.2      63.1%
  route      92,439    +16.8     +7.8      63.6%        DRC 0
  final      93,088    +31.1     +7.6      63.8%
  =========  ========  ========  ========  ===========  ===========

The placement stage inserted 37 groups after global placement, 35 on the
8 x 6 grid (13 points fell on macros) and two beside the ring-domain flops'
centre at (181.9, 106.0)::

    spares: grid 8 x 6 at 26.47 x 22.05 um, 35 groups, 13 points dropped at macros
    spares: 1036 cells in 37 groups, 128.4 um2, 2 groups on ring_clk beside (181.9 106.0)

The stitch took the 74 spare flops into the chains with the rest::

    stitch: 17989 core flops, 525 ring flops
    stitch: chain 7 holds 2314 flops and 1 latches

Against release 1.3
-------------------

Release 1.3's figures are those of r023, on its ECO'd layout; its wire by
layer is r022's. The hold cells of both layouts were counted in their final
DEFs by following each cell named ``hold*`` to the pins it feeds, as in r019.

  ==========================  ==================  ==================
  figure                      1.3                 1.4
  ==========================  ==================  ==================
  cells synthesized           80,042              80,042
  cells routed                92,266              93,088
  cell area                   14,751.3 um2        14,899.7 um2
  utilization (flow)          63.25%              63.78%
  hold cells                  6,290               6,499
  at flop data pins           3,626               4,221
  at scan inputs              2,114               1,885
  at SRAM inputs              452                 240
  logic only                  98                  153
  setup, hold, 1,000 MHz      +32.8, +8.0 ps      +31.1, +7.6 ps
  setup, hold, 900 MHz        +143.8, +8.0 ps     +142.1, +7.6 ps
  wire M2                     97,364 um           98,616 um
  wire M3                     155,200 um          154,990 um
  wire M4                     117,755 um          118,095 um
  wire M5                     72,771 um           70,027 um
  wire M6                     60,744 um           58,881 um
  wire M7                     23,585 um           24,965 um
  wire in all                 527,437 um          525,574 um
  std cells, 1,000 MHz        12.43 mW            12.52 mW
  std cells, 900 MHz          11.21 mW            11.29 mW
  SRAMs, 1,000 / 900 MHz      12.12 / 11.01 mW    12.10 / 10.99 mW
  sign-off total              36.5 / 34.2 mW      36.6 / 34.3 mW
  IR VDD, VSS, 1,000 MHz      1.59%, 1.53%        1.59%, 1.53%
  SLVT share                  6.45%               5.07%
  gated share                 99.47%              99.08%
  scan chain length           2,305               2,314 or 2,315
  ==========================  ==================  ==================

The power rows are the sign-off's instance tables at TT. The same sources
laid out by the flow at b5be057, before the spare step, held 6,151 hold
cells and closed at +38.2 ps and +7.2 ps at 1,000 MHz, so the spares and the
longer chains cost 7 ps of setup and 348 hold cells there. Most of the
change in hold cells is at flop data pins, and the scan inputs and SRAM
inputs need fewer than in 1.3.

Spares
------

``scripts/check_spares.py`` on the final DEF passed every item: the groups
hold the same 28 masters, every input of a spare gate, buffer and delay cell
is on a tie of its own group and every output drives nothing, and each of
the 74 flops has D tied, SE on the enable tree and a clock from ``clk`` or
``ring_clk`` through tree buffers only::

    FIGURE spare_cells 1036
    FIGURE spare_groups 37
    FIGURE spare_gates 740
    FIGURE spare_share_pct 1.11
    FIGURE spare_area_um2 128.4
    FIGURE spare_core_share_pct 0.458
    PASS spare cells: 1036 cells in 37 groups, every unit within bounds

The tightest units are the ring node, with exactly the four ``ring_clk``
flops of the two ring groups in reach, and ``cfg_regs``, with 100 gates and 6
``clk`` flops. ``runs/spares.tsv`` is the table of every spare, from the
same DEF.

Power
-----

``scripts/power_ratio.py`` on the final netlist and SPEF at TT, from the
gate-level runs of each grade's bench:

  ============================  ==============  ==============
  figure                        900 MHz         1,000 MHz
  ============================  ==============  ==============
  full load, standard cells     11.27 mW        12.50 mW
  idle                          0.845 mW        0.91 mW
  quarter load                  3.47 mW         3.84 mW
  idle share, at most 15%       7.49%           7.30%
  quarter share, at most 40%    30.81%          30.69%
  energy, at most 1,948 nJ      1,818.4 nJ      1,815.5 nJ
  spare cells                   0.081 mW        0.090 mW
  spares' share of idle         9.59%           9.85%
  spares' share of full load    0.72%           0.72%
  ============================  ==============  ==============

The spare cells draw the same in every run, because only their flops switch,
on the free clock. Their share of idle is what the ungated spare flops and
their ties and gates cost against the idle budget, and the idle share stays
under half of its 15% bound with them. The tree buffers that reach them are
counted with the clock tree. Release 1.3's idle share was 6.58% at 900 MHz and
6.37% at 1,000 (r023).

Equivalence and the four-state run
----------------------------------

The final netlist, with every scan input tied low by ``scripts/scan_cut.py``,
was proved equal to the RTL of ``design.json``. Once the scan inputs are
tied, no spare cell reaches an output, and the proof, with registers free,
leaves them out. The four-state run simulates the RTL, which holds no spare
cell, so it says nothing about the spares; their D and gate inputs are tied
and the scan shift shows their flops in the chains.

Release 1.3 rebuilt
-------------------

``make eco-layout`` in a clean clone of 136da61, with an empty build folder,
took 12 minutes 40 seconds. Release 1.2's final DEF and netlist matched
``eco/release_1.2.sha256`` (86e69acb..., 13225519...), and the ECO'd DEF and
netlist equalled those of r023 (0d1ff7cc..., 1694c62d...).

Not checked
-----------

The spares carry no change yet, so no metal-only change was routed on them.
