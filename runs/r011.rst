r011: hand-off views of the r010 layout
=======================================

``make views`` was run on the routed database of the working build, whose DEF
is byte for byte that of r010 (commit b1cad0d, with the shift constraints and
views scripts of ac98976). It took 2 minutes 25 seconds. Each corner's Liberty
and SDC are written in a timer session of their own, from that corner's SPEF.
The kit has one set of extraction rules, so the three SPEF files are equal.

The first attempt stopped at the shipped SDC. The shift mode's new hold
exception on the synchronizers' first stages came back from ``write_sdc``
with escaped hierarchy separators, and the writer found no source for it::

    ship_views: no source exception for 'set_false_path -hold -to [list [get_pins {u_cfg_regs\/u_sync_ack\/stage1$_DFF_P_/D}] ...

Names are now compared without the escapes (ac98976), and the run ended::

    PASS sdc build/views/fennel_lfe_func_slow.sdc: stands alone
    PASS sdc build/views/fennel_lfe_shift_fast.sdc: stands alone
    FIGURE views_slow port slack, views less block: -24.0 to +2.6 ps over 334 checks
    PASS views slow: 170 ports timed in the top as in the block
    FIGURE views_typical port slack, views less block: -16.8 to +2.1 ps over 334 checks
    PASS views typical: 170 ports timed in the top as in the block
    FIGURE views_fast port slack, views less block: -13.8 to +2.1 ps over 334 checks
    PASS views fast: 170 ports timed in the top as in the block

The integration check loads the LEF and one corner's Liberty as a single
cell in a small top, drives and loads its ports at the budgets, and
compares each port's slack with the block's own figure from the routed
database. The worst slack of each group, block against top, in ps:

================ =============== =============== =============== =============== =============== ===============
ports            setup, slow     setup, typical  setup, fast     hold, slow      hold, typical   hold, fast
================ =============== =============== =============== =============== =============== ===============
stream inputs    259.4 / 259.8   375.8 / 376.5   433.7 / 434.6   58.3 / 58.2     37.5 / 35.7     22.7 / 20.3
stream outputs   409.3 / 397.9   469.6 / 460.9   505.3 / 498.1   62.5 / 55.1     43.7 / 39.8     31.0 / 28.5
ring inputs      4721.6 / 4722.0 4795.8 / 4796.5 4834.6 / 4835.2 39.1 / 38.0     26.3 / 24.8     18.5 / 17.2
ring outputs     4706.4 / 4688.9 4787.1 / 4773.5 4835.0 / 4821.2 132.1 / 119.4   95.4 / 87.4     76.3 / 67.7
scan inputs      703.7 / 705.4   793.2 / 795.3   843.7 / 845.7   39.2 / 37.0     27.3 / 24.7     19.2 / 16.8
scan outputs     746.4 / 731.2   819.2 / 808.0   860.2 / 851.0   80.1 / 72.7     56.9 / 52.9     41.6 / 39.1
================ =============== =============== =============== =============== =============== ===============

Inputs agree within 3 ps. Outputs read 2 to 24 ps lower in the top, because
a port clock shares no part of the tree with the launching register and so
earns no common-path credit. The resets and ``scan_in[7]`` in functional
mode are bounded by max-delay exceptions that ignore clock latency, and the
model holds that latency inside its arcs, so the top reads 114 to 273 ps
more setup slack there than the block. The check lists those ports without
comparing them. The model's clock-to-output arcs carry no derate, and the
top applies the block's 5%, as the shipped SDC does.

No port's path starts or ends at an SRAM, so no port figure rests on the
SRAMs' typical-only Liberty. The ``minimum_period`` of ``clk`` in each model
covers paths through the SRAMs and is marked as an estimate (1,078.6, 778.7
and 619.6 ps at slow, typical and fast).

The check was seen to fail on six bad inputs when it was written (a model
without the arcs of ``s_axis_tdata[17]``, a views folder without the LEF,
the slow model read at the fast corner, ``constraints/func.sdc`` shipped as
it is, a shipped SDC without ``s_axis_tlast`` and one with a misspelt port).

Not checked: the views were not read by the sign-off, and the LEF was
compared with the Liberty by pin name and direction only. The shift mode has
SDC but no timing model. The sign-off reads the output ports about 46 ps
better than the flow at SS (``s_axis_tready`` setup +455.3 ps in r010,
against the block figure of +409.3 ps above). The two timers take the
reference register's arrival differently for the capture of an output, and
the shipped SDC follows the flow's reading, the smaller one. The cause was
not examined further.
