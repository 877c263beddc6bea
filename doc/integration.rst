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

``make views`` builds the hand-off views into ``build/views``: GDS, LEF,
Liberty for the slow, typical and fast corners, the netlist, SPEF and the SDC
of each mode. Figures that rest on the SRAMs' typical-only Liberty are
estimates.
