Integration notes
=================

These notes are for the chip that instantiates ``fennel_lfe``. The ports and
their behaviour are defined in :doc:`interface`.

Clocks and resets
-----------------

``clk`` runs at 900 MHz and ``ring_clk`` at 100 MHz. The two are asynchronous,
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

The layout has eight scan chains, ``scan_in[c]`` to ``scan_out[c]``, of
2,303 flops (chains 0 to 3) or 2,302 flops (chains 4 to 7). Each flop
inverts, so a chain of odd length returns its input inverted. Chain 7
starts with the 521 flops of the ``ring_clk`` domain, which reach the core
flops through a lockup latch, so ``scan_in[7]`` is timed against
``ring_clk`` and the other scan inputs against ``clk``. The shift
constraints give both clocks a 10 ns period with their rising edges
together, and the tester must drive them so. The SRAMs are not in any chain.

Configuration after reset
-------------------------

Every core reset sets the hold bit. The master must write the settings and,
after power-up, the Gaussian table before it clears the hold bit. The table
survives a core reset. Until the hold bit is cleared the block accepts up to
two windows and then holds ``s_axis_tready`` low.

Views
-----

``make views`` writes the hand-off views of the routed database into
``build/views``. The timing views come in three corners, built from the kit's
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

Against the block's own figures, a plain timer with the shipped SDC, netlist
and SPEF gives the inputs the same slack within 6 ps. The outputs get 5 to
21 ps less, because a port clock shares no part of the tree with the
launching register and so earns no common-path credit.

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
and when a port's slack in the top is more than 5 ps above or 30 ps below the
block's own figure. ``make views`` runs it at all three corners.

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
