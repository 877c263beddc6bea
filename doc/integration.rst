Integration notes
=================

These notes are for the chip that instantiates ``fennel_lfe``. The ports and
their behaviour are defined in :doc:`interface`.

Pin order
---------

The pin order is frozen with the RTL. Signal pins are on M5, 24 nm wide, and
the positions below are the pin centres from the die's lower left corner in
the routed layouts of runs r010, r015, r020, r023, r025 and r030, which place them alike (the
outline check of ``make views`` holds every pin to release 1.1's). The stream
pins follow the stream switch's port list from west to east along the north
edge (y = 136.476 um), at a pitch of 1.536 um inside each bus.

  ========================  ==================  ==================
  north edge                from x (um)         to x (um)
  ========================  ==================  ==================
  ``s_axis_tvalid``         2.940
  ``s_axis_tready``         4.476
  ``s_axis_tdata[0:63]``    6.012               102.780
  ``s_axis_tlast``          104.316
  ``m_axis_tvalid``         108.828
  ``m_axis_tready``         110.364
  ``m_axis_tdata[0:63]``    111.900             208.668
  ``m_axis_tlast``          210.204
  ========================  ==================  ==================

The ring, clock, reset, scan and test pins take the middle of the south edge,
from west to east.

  ========================  ==================  ==================
  south edge                from x (um)         to x (um)
  ========================  ==================  ==================
  ``ring_clk``              90.204
  ``ring_rst_n``            91.068
  ``ring_in_data[0:7]``     91.932              97.980
  ``ring_in_valid``         98.844
  ``ring_out_data[0:7]``    99.708              105.756
  ``ring_out_valid``        106.620
  ``clk``                   107.724
  ``rst_n``                 108.300
  ``scan_en``               109.548
  ``test_mode``             110.508
  ``scan_in[0:7]``          111.468             118.188
  ``scan_out[0:7]``         119.148             125.868
  ========================  ==================  ==================

The supplies come in on M9 straps of 1.6 um at a 10.8 um pitch across the
whole die, VDD and VSS side by side.

Clocks and resets
-----------------

The block comes in two speed grades from one layout: ``clk`` at 1,000 MHz
(configuration ``fennel_lfe_1000``) or at 900 MHz (``fennel_lfe``). Both
grades have the same outline, pins, macros and cycles, and a chip uses the
views of the grade it runs. ``ring_clk`` runs at 100 MHz. The two clocks are
asynchronous,
and the block holds its only crossing itself, so the chip needs no exception
between them beyond the block's own constraints. Both resets are asynchronous
inputs, synchronized inside the block by two flops in their own domain.
Because the logic uses synchronous resets, ``rst_n`` must be held low for at
least four ``clk`` cycles and ``ring_rst_n`` for at least four ``ring_clk``
cycles while the clock runs.

The stream ports are timed against the mean arrival of ``clk`` at the
block's port registers, with 450 ps outside the block in each direction.
The ring ports have 5 ns each way. Every stream input is captured in a flop
and every stream output comes from a flop.

Test
----

In operation ``scan_en`` and ``test_mode`` must be tied to 0. In scan shift
both are 1 and both clocks run at 100 MHz. ``test_mode`` holds every SRAM's
enables low, so the memories keep their contents through scan tests.

The layouts of releases 1.4 and 1.6 (runs r025 and r030) have eight scan chains, ``scan_in[c]`` to
``scan_out[c]``, of 2,314 or 2,315 flops, 18,514 in all: the 18,440 functional
flops and the 74 spare flops. Each flop inverts, so a chain of odd length
returns its input inverted. Chain 7 starts with the 525 flops of the
``ring_clk`` domain (four of them spares), which reach the core flops through
a lockup latch on ``ring_clk``, so ``scan_in[7]`` is timed against
``ring_clk`` and the other scan inputs against ``clk``. The tester must drive
both clocks at 100 MHz with their rising edges together, because shift is
timed with the two clocks as one synchronous pair, with setup and hold. The
lockup latch opens on the falling edge and holds the bit for about half a
period, which gives the path into the first core flop +4,875.5 ps of setup
and +4,923.0 ps of hold at SS, and +4,927.9 ps and +4,951.4 ps at FF (flow,
run r030). Every clock gate takes
``scan_en`` on its test enable, so all flops shift. The SRAMs are not in any
chain, and no chain ends on a synchronizer's first stage.

Configuration after reset
-------------------------

After power-up both resets are asserted together. After every ring reset,
the first byte of the next frame must come at the fourth ``ring_clk`` edge
after ``ring_rst_n`` rises or later, with ``ring_in_valid`` low at an edge
from the third on before it, because the reset passes a two-flop
synchronizer and the node then waits for a low cycle. The master writes the
Gaussian table and the settings over the ring while the hold bit is set, and
then clears the hold bit. Windows may be offered at any time, and up to two
are taken and kept until the hold bit is cleared.

A core reset alone sets the hold bit again and returns the settings to their
defaults, so the master must write the settings and then clear the hold bit.
The table keeps its contents. The first result beat after the reset is the
reset notice (all ones), and a result that the reset cut short is never
completed, so the receiver drops an unfinished result when the notice
arrives. A ring request that meets the reset is performed after it, against
the default values, even when the node has already refused its frame by
time-out. The master must therefore not clear the hold bit while a core
reset can come, because a clear that meets the reset would release the
engine with the default settings.

A ring reset alone leaves the core fitting with its settings and table. A
request whose frame the reset cut may or may not have been performed, so the
master repeats every request that got no acknowledge.

Power
-----

The block's power is handed over on one basis: standard cells and SRAMs at
the TT corner (0.7 V, 25 C), each from its Liberty and the activity of a
gate-level run of the routed netlist with its parasitics. The bench's runs
give the activity: the workload for full load, 20 us with no windows for
idle, and windows at a quarter of the sustained rate for quarter load. The
figures are from ``scripts/power_ratio.py`` in run r030, on release 1.6's
layout, at each grade's clock. The SRAMs have a typical Liberty only, so their
figures are estimates.

  ==============================  ============  ==========  ==========  ============  ==========  ==========
  load, TT                        standard      share of    SRAMs,      standard      share of    SRAMs,
                                  cells,        full load   1,000 MHz   cells,        full load   900 MHz
                                  1,000 MHz                             900 MHz
  ==============================  ============  ==========  ==========  ============  ==========  ==========
  full load (workload)            12.00 mW      100%        12.08 mW    10.81 mW      100%        10.97 mW
  quarter load                    3.63 mW       30.30%      3.79 mW     3.28 mW       30.36%      3.52 mW
  idle, clock running             0.80 mW       6.65%       1.03 mW     0.73 mW       6.76%       1.03 mW
  ==============================  ============  ==========  ==========  ============  ==========  ==========

The specification's bounds on the idle and quarter-load shares hold at SS,
0.63 V, 100 C, where the same runs give the shares below. There the cells
leak about eight times as much as at TT, and leakage is most of the idle
power. Release 1.4, without the leakage stage, drew 2.32 mW at idle at SS,
21.73% of full load at 900 MHz (run r029).

  ==============================  ============  ==========  ============  ==========
  load, SS                        standard      share of    standard      share of
                                  cells,        full load   cells,        full load
                                  1,000 MHz                 900 MHz
  ==============================  ============  ==========  ============  ==========
  full load (workload)            10.29 mW      100%        9.32 mW       100%
  quarter load                    3.56 mW       34.59%      3.27 mW       35.10%
  idle, clock running             1.41 mW       13.68%      1.35 mW       14.51%
  leakage at idle                 0.85 mW       8.22%       0.85 mW       9.07%
  ==============================  ============  ==========  ============  ==========

The workload's standard-cell energy at TT is 1,742.2 nJ at 1,000 MHz and
1,743.7 nJ at 900 MHz. The spare cells draw 0.090 mW at 1,000 MHz and
0.081 mW at 900 MHz at TT in every run, because only their flops switch, on
the free clock. The SRAMs do the same work a window at either clock, so their
power scales with the clock.

The sign-off's power check gives 36.1 mW for the block at full load on the
same workload at 1,000 MHz and 33.8 mW at 900 MHz (run r030). Its instance
tables hold 12.01 mW and 10.82 mW of standard cells and 12.10 mW and 10.99 mW
of SRAMs, which agree with the table above within 0.2%. Each total is 12.0
mW above its instance table, because the sign-off adds to each macro's Liberty
power the requirements' full-load assumption for the IR budget, 1.5 mW a
macro. Those 12.0 mW are that assumption and not power that the block draws.
The sign-off's static IR drop takes the same figures, so the drop is taken
with each macro at its Liberty power plus 1.5 mW, more than the requirements
assume. It is 1.59% on VDD and 1.53% on VSS at 1,000 MHz (1.49% and 1.44% at
900 MHz), worst at the register file of lane 3, against a limit of 3%. A chip that adds its own grid's drop must share
the 3% between the levels.

Each SRAM's Liberty gives 1.345 pJ for each rise and each fall of a clock
pin, 0.013 pJ for a toggle of any other input, and 128.9 uW of leakage. A
lane's register file has a read clock and a write clock behind one gate, so
each cycle in which it is enabled costs 5.38 pJ. The other macros have one
clock pin and cost 2.69 pJ a cycle. The counts come from the bench's workload
run on the RTL (``tests/checks/sram_activity.sh``), per window over the
workload's 14 windows. The Liberty column is ``scripts/sram_power.py`` on
those counts at the workload's window rate, and it also counts the input
toggles that neither timer counts. The counts are those of release 1.2 as
well, whose RTL is 1.1's. The power columns are at 900 MHz on release 1.1's
layout (run r015); release 1.2's totals are in the table above.

  ==========================  ======  ======  ======  ==========  ==========  ==========
  macro                       reads   writes  clock   Liberty     power       sign-off
                              a       a       edges   and RTL     ratio       instance
                              window  window  a       counts      script      table
                                              window
  ==========================  ======  ======  ======  ==========  ==========  ==========
  lane 0 register file        4,944   4,956   5,026   2.505 mW    2.476 mW    2.482 mW
  lane 1 register file        4,944   4,956   5,026   2.505 mW    2.476 mW    2.485 mW
  lane 2 register file        4,829   4,841   5,024   2.504 mW    2.475 mW    2.478 mW
  lane 3 register file        4,825   4,835   5,014   2.491 mW    2.471 mW    2.476 mW
  Gaussian table              638     0       638     0.273 mW    0.278 mW    0.280 mW
  fit state                   451     397     847     0.333 mW    0.328 mW    0.330 mW
  window bank 0               376     11      387     0.216 mW    0.220 mW    0.220 mW
  window bank 1               498     11      508     0.244 mW    0.249 mW    0.249 mW
  ==========================  ======  ======  ======  ==========  ==========  ==========

Release 1.0 wrote every sum of the accumulation into its lane's register
file, 6,648 writes a window in lane 0, and its SRAMs took 13.96 mW in the
sign-off's instance table. Run r013 gives release 1.0's table. A sum that
the adder takes back through ``hold_1`` before anything reads it is no
longer written.

At idle at 1,000 MHz the clock tree above the coarse clock gates takes 0.33 mW
and leakage 0.18 mW. Each unit's coarse gate is closed at idle, and 68 clk
registers stay on the free clock (the gate enables, the window buffer's input
side, the configuration handshake and the reset notice), as ``doc/units.rst``
lists.

Throughput
----------

One engine's sustained throughput follows from the bench's workload run on
the RTL, which the sign-off's bench check repeats (runs r010, r015 and r020,
which give the same cycles). Both grades run the same cycles.
A window's cycles are the mean interval between the first beats of successive
results, with windows offered back to back and results taken at once, grouped
by the number of emitters in the later result. Cycles per iteration come from
the calibration windows, as the difference in latency between iteration
limits, divided by the difference in iterations.

  ===========================  ================  ===============  ===============  ============
  windows                      cycles a window   windows a        windows a        cycles an
                                                 second at        second at        iteration
                                                 1,000 MHz        900 MHz
  ===========================  ================  ===============  ===============  ============
  one emitter                  6,342             157,679          141,911          596
  two emitters                 12,149            82,311           74,080           1,168
  three emitters               20,106            49,736           44,763           2,071
  workload mix                 10,864            92,047           82,842
  ===========================  ================  ===============  ===============  ============

The workload's 14 windows end with no emitter (1), one (6), two (4) and three
(3). One of its one-emitter windows holds only background and takes about
11,800 cycles, because a false emitter is kept after the full iteration
limits, which raises the one-emitter mean. The bound of 700 cycles an
iteration for one emitter and 2,400 for three are goals of the sign-off.

Result status
-------------

From release 1.3, status bit 7 of a result is the edge flag: with status
code 0, some reported emitter's x or y is held at the window's edge (+0 or
8.0), so its true centre lies outside the window and the processor should
discard or refit it (see :doc:`interface`). Release 1.2 reads zero there. No
other field, cycle or beat changes, so software that ignores bit 7 sees
release 1.3 and later as release 1.2.

Release 1.5, a metal-only ECO on release 1.4's layout that is not
released, adds STATUS bit 2 (edge seen): it is set once the header of a
result with bit 7 has been taken on the result stream, and cleared by a core
reset or by writing 1 to it. Release 1.6 is a new layout of release 1.4's RTL
and reads zero there, as release 1.4 does, and ignores the write.

Spare cells
-----------

From release 1.4 the layout holds 37 groups of spare cells for later
metal-only changes (see :doc:`spec`). They sit inside the core among the
standard cells, have no path to a port, and change nothing at the ports: the
pins, pin order, outline, macro places and power grid are release 1.2's, and
the timing views take the spares as the router left them. Their flops are in
the scan chains, so each chain is longer (2,314 or 2,315 flops against 2,305
in release 1.3), and a tester shifts 2,315 cycles to load every chain.

Views
-----

``make views`` writes the hand-off views of the routed database into
``build/views/GRADE``, one folder for each grade, ``fennel_lfe_1000`` and
``fennel_lfe``, from the layout in ``build/fennel_lfe/final``, with release
1.2's outline, pins and macros. The GDS, LEF, netlist and SPEF are the same
in both. The
timing models and constraints differ in the core period, and with it in the
bound of the configuration handshake and of the reset inputs, nine tenths of
a period. The timing views come in three corners, built from the kit's
standard-cell Liberty at each corner and the SRAMs' one typical Liberty at all
three.

  ===============================  ==========================================
  file                             contents
  ===============================  ==========================================
  ``fennel_lfe.gds``               layout, with empty SRAM cells
  ``fennel_lfe.lef``               abstract, 216.054 x 136.620 um, signal
                                   pins on M5
  ``fennel_lfe.v``                 routed netlist
  ``fennel_lfe_CORNER.lib``        timing model, ``slow``, ``typical`` or
                                   ``fast``
  ``fennel_lfe_CORNER.spef``       parasitics of the corner
  ``fennel_lfe_MODE_CORNER.sdc``   constraints of ``func`` or ``shift`` at the
                                   corner
  ===============================  ==========================================

  =========  ==================  ==============  ===================
  corner     standard cells      SRAMs           parasitics
  =========  ==================  ==============  ===================
  slow       SS                  typical, 10%    the kit's one rule
                                 derate          set
  typical    TT                  typical, 10%    the same
                                 derate
  fast       FF                  typical, 10%    the same
                                 derate
  =========  ==================  ==============  ===================

The kit has one set of extraction rules, so the three SPEF files are equal in
content. Each is still read by its own corner's session.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a timer session of its own. With several
corners loaded, the model takes the slow clock-to-output at every corner and
hides hold misses at the top. The model is written from the functional
constraints without their ``set_driving_cell`` lines, because the driver of
``clk`` would otherwise be counted into every arc.

The setup and hold checks at the input pins already hold the block's own
derates. The clock-to-output arcs are cell delays without them, so the top
must derate the model's cell delays by the block's 5% (0.95 early, 1.05 late),
as the shipped SDC does. Without that derate the clock-to-output of
``m_axis_tvalid`` at the slow corner comes out 18 ps short.

Constraints
~~~~~~~~~~~

The shipped SDC is standard SDC that a plain timer reads with the netlist and
nothing else. It names no pin inside the block, except the D pins of the two
handshake synchronizers' first stages in shift, whose hold is not checked. The port budgets in the
block's own constraints follow the clock tree, so in the shipped SDC they are
set against copies of the clocks, ``clk_ports`` and ``ring_clk_ports``. A
copy's source latency is the early and late arrival of its clock at the
register nearest the mean of the tree, which differs by corner, so each mode
has one SDC for each corner. The latency is source latency because the
resets' max-delay exceptions ignore clock latency, and source latency stays
in those paths as the block's own constraints have it. Each exception keeps
the reason that the block's constraints give for it.

The block's own port figures are taken without common-path credit, because
the outside register that a port clock stands for shares no buffer of the
block's tree with the launching register. A plain timer with the shipped SDC,
netlist and SPEF then gives every port the block's slack within 3.2 ps in
either grade (runs r026 and r030).

On release 1.1's layout the sign-off read the outputs better than these
figures by 62 ps at SS for
``clk`` (s_axis_tready +385.1 ps against +323.2 ps in runs r015 and r017),
41 ps at TT and 32 ps at FF. In release 1.0, whose clock arrived earlier,
the differences were 46, 31 and 23 ps, and 8 to 20 ps for ``ring_clk``. Its timer captures an
output budgeted against a register pin at that pin's late arrival for setup
and its early arrival for hold, where a capture clock is early for setup and
late for hold. A top-level timer with the shipped latencies makes the second
reading, so the views follow it. The inputs agree within 1.5 ps.

``make views`` fails where a shipped SDC sources a file, uses a Tcl variable
or command that is not SDC, leaves a port without a delay, clock or case
analysis, or draws a warning or error from a plain timer
(``scripts/check_sdc.py``).

Integration check
~~~~~~~~~~~~~~~~~

``scripts/check_views.py --corner CORNER`` loads the LEF and the corner's
Liberty into a fresh timer, with a top of one ``fennel_lfe`` instance whose
ports are driven and loaded as the shipped SDC drives and loads them. The top
takes the clocks, port clocks, exceptions and global derates from the shipped
SDC and sets these budgets itself.

  ==========================  ========  ===========  =============  ===========
  ports                       clock     input delay  output delay   min delay
  ==========================  ========  ===========  =============  ===========
  stream inputs and outputs   clk       450 ps       450 ps         0
  ring inputs and outputs     ring_clk  5000 ps      5000 ps        0
  scan inputs and outputs     clk       100 ps       100 ps         0
  ``rst_n``                   clk       0                           0
  ``ring_rst_n``              ring_clk  0                           0
  ==========================  ========  ===========  =============  ===========

The check fails when a view or the block's figures are missing, when the LEF
and Liberty pins differ, when the shipped SDC's budget differs from the table,
when a port that the block times has no check in the top, on negative slack,
and when a port's slack in the top differs from the block's own figure by more
than 5 ps either way. ``make views`` runs it at all three corners.

Caveats
~~~~~~~

* The SRAMs have a typical Liberty only, used at every corner with a 10%
  derate. Figures that rest on it are estimates. In the timing models that is
  the ``minimum_period`` of ``clk``, which covers the paths through the SRAMs
  and is marked in the file. No port's path starts or ends at an SRAM, so no
  port figure is an estimate. The views sessions check this for every port.
* The kit has no SRAM layout. The GDS holds empty cells for the SRAMs, so a
  DRC or LVS run at the top sees them as black boxes.
* ``rst_n``, ``ring_rst_n`` and, in functional mode, ``scan_in[7]`` are timed
  by max-delay exceptions that ignore clock latency. The timing model holds
  the clock latency inside its arcs, where the exception can't take it out,
  so the top shows 110 to 220 ps more setup slack on them than the block has.
  Take the block's own figures for these ports.
* The shift mode has constraints but no timing model.
