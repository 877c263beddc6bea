Fennel-LFE specification
========================

Fennel-LFE fits one, two or three Gaussian emitters over a shared background
to a 9x9-pixel window by Poisson maximum-likelihood Gauss-Newton iterations.
Windows arrive on a 64-bit AXI4-Stream and results leave on a second one. The
localization microscopy processor holds eight copies of the engine, each
configured over a daisy-chained register ring. The block is hardened flat on
ASAP7 with eight SRAM macros, as one layout signed off in two speed grades,
1,000 MHz and 900 MHz.

What is visible at the ports and registers is defined in
:doc:`interface`. The bit-exact arithmetic is defined in :doc:`arithmetic`.
This document defines the fit, the units, the clocks and the floorplan.

Fit procedure
-------------

Model
~~~~~

For the pixel at column i and row j (both 0 to 8, raster index k = 9j + i)
the expected count is

  mu_k = b + sum over emitters e of I_e gx_e(i) gy_e(j)

The parameter vector p has n = 1 + 3m entries for m emitters, in this order:
p[0] = b, then p[1+3e] = x_e, p[2+3e] = y_e, p[3+3e] = I_e for e = 0 to m-1.
A fit has 4, 7 or 10 parameters. The data d_k is the raw pixel divided by 16
(exact in binary32).

Gaussian table
~~~~~~~~~~~~~~

The table holds 256 words of 64 bits and is loaded over the ring. For node
q = 0 to 127 (at distance s_q = q/16 pixel), word 2q holds G_q in bits 31:0
and the slope SG_q = G_(q+1) - G_q in bits 63:32, and word 2q+1 holds D_q and
SD_q likewise. G is the pixel-integrated PSF at distance s, and D is its
derivative with respect to s, so the table carries the calibrated PSF width.
The engine never checks the contents.

Factors
~~~~~~~

At the start of each pass the evaluator computes, for every emitter e and
every column i, with ``x = p[1+3e]`` and ``I = p[3+3e]``:

  ====  ===========================================
  t     ``sub(i2f(i), x)``
  u     ``mul(abs(t), 16.0)``
  q     ``min(127, floor(u))`` (an integer)
  f     ``sub(u, i2f(q))``
  g     ``add(G_q, mul(f, SG_q))``
  h     ``add(D_q, mul(f, SD_q))``
  gd    ``gt(t, +0) ? neg(h) : h``
  gx    ``g``
  hx    ``mul(I, g)``
  cx    ``mul(I, gd)``
  ====  ===========================================

and for every row j the same with ``y = p[2+3e]`` in place of x, keeping
``gy = g`` and ``cy = mul(I, gd)``. The factor gd is the derivative of the
factor with respect to the emitter's coordinate.

Pixel vector
~~~~~~~~~~~~

For each pixel, in raster order, the evaluator forms

  ============  =========================================================
  a_e           ``mul(gx_e(i), gy_e(j))``
  s_e           ``mul(hx_e(i), gy_e(j))``
  dx_e          ``mul(cx_e(i), gy_e(j))``
  dy_e          ``mul(gx_e(i), cy_e(j))``
  mu            ``add(...add(add(b, s_0), s_1)..., s_(m-1))``
  w, fault      ``rcp(mu)``
  l, fault      ``ln(mu)``
  r             ``sub(d, mu)``
  term          ``sub(mul(d, l), mu)``
  J             J[0] = 1.0, J[1+3e] = dx_e, J[2+3e] = dy_e, J[3+3e] = a_e
  W             W[0] = w, W[p] = ``mul(w, J[p])`` for p >= 1
  ============  =========================================================

A fault from ``rcp`` or ``ln`` at any pixel marks the whole pass as faulted.
The pass also finds the largest residual r over the window and its pixel,
the first in raster order on a tie: the running maximum starts at pixel 0 and
is replaced only when ``gt(r, max)``.

Sums
~~~~

The E = (n+1)(n+2)/2 sums form the lower triangle of an (n+1) x (n+1)
matrix A, of which row n and column n border the normal matrix:

  ===================  ==========================================
  entry, j <= i        sum over the 81 pixels of
  ===================  ==========================================
  i < n                ``mul(W[i], J[j])``, the normal matrix H
  i = n, j < n         ``mul(W[j], r)``, the gradient g
  i = n, j = n         ``mul(term, 1.0)``, the log-likelihood LL
  ===================  ==========================================

E is 15, 36 or 66. Every sum starts at +0 and adds the pixels' products in
raster order with ``add``. The entries are numbered column by column: entry
number 0 is (0,0), then (1,0) to (n,0), then (1,1) to (n,1), and so on, with
(n,n) last. Entry number e is held by lane e mod LANES at register-file
address e div LANES.

Solve and update
~~~~~~~~~~~~~~~~

The solver factors A in place by right-looking Cholesky, with row n carried
along so that it becomes the forward substitution. For k = 0 to n-1:

1. If ``gt(A[k][k], +0)`` is false (this includes NaN), the fit fails.
2. ``rk = div(1.0, sqrt(A[k][k]))``, one correctly rounded square root and
   one correctly rounded reciprocal.
3. ``L[i][k] = mul(A[i][k], rk)`` for i = k+1 to n. L[n][k] is y_k.
4. ``A[i][j] = sub(A[i][j], mul(L[i][k], L[j][k]))`` for every j = k+1 to
   n-1 and i = j to n. The corner entry (n,n) is not updated.

Back substitution then gives the step delta. Let t_i = y_i for i < n. For k
= n-1 down to 0: ``delta_k = mul(t_k, rk)``, then
``t_i = sub(t_i, mul(L[k][i], delta_k))`` for i = 0 to k-1.

The update is ``p[i] = add(p[i], delta_i)`` for every i, followed by the
clamps, in this order:

* background: ``b = gt(b, bg_min) ? b : bg_min``;
* positions: ``v = gt(v, +0) ? v : +0``, then ``v = lt(v, 8.0) ? v : 8.0``,
  for every x_e and y_e;
* floor: emitter e is dropped when ``ge(I_e, floor)`` is false.

The step has converged when ``le(abs(delta), tol)`` holds for the x and y
step of every emitter.

Starting values
~~~~~~~~~~~~~~~

While a window streams in, the window buffer forms the integer sum P of all
81 raw pixels, the integer sum B of the 32 border pixels (row 0, row 8,
column 0 and column 8), and the index of the brightest pixel (the first in
raster order on a tie). The first emitter starts from:

  ==========  ==============================================================
  b           ``i2f(B)`` x 2^-9 (exact), then ``gt(b, bg_min) ? b : bg_min``
  x, y        column and row of the brightest pixel
  I           ``sub(i2f(P) x 2^-4, mul(81.0, b))``, then
              ``ge(I, floor) ? I : floor``
  ==========  ==============================================================

An added emitter becomes emitter m, after the m emitters of the smaller
model, and starts at the column and row of the largest residual of the last
pass of the smaller model, with ``I = mul(residual, gain)`` raised to the
floor in the same way. The other parameters are those of the smaller model.

Model selection
~~~~~~~~~~~~~~~

The settings in force for a window are those copied from the configuration
registers when its fit starts. A fit with m emitters runs iterations until
the step has converged or the iteration limit for m emitters is reached. An
iteration is one pass followed by one solve and update. After the last
update, one more pass without a solve measures LL and the largest residual at
the parameters that are reported. A fit ends early:

* failed, on a non-positive or NaN pivot, or on a pass with a numeric fault;
* dropped, when an update drops an emitter.

The sequencer first fits one emitter. A failed or dropped one-emitter fit
reports no emitters, with the starting background and an LL of +0. While the
kept model has fewer emitters than the maximum, a trial with one more emitter
is fitted. A trial that fails or drops is rejected, and the sequencer stops
with the smaller model. Otherwise the trial is kept when
``ge(mul(2.0, sub(LL_new, LL_kept)), threshold)`` holds, and trials go on.
A trial that is not kept also ends the sequence.

The result reports the kept model. From release 1.3 its status carries the
edge flag (bit 7, see :doc:`interface`) when the code is 0 and the x or y of
a kept emitter is +0 or 8.0, where the position clamp holds an emitter whose
true centre lies outside the window. In release 1.5, a metal-only ECO on
release 1.4's layout that is not released, STATUS bit 2 (edge seen) records
that the header of such a result has been taken on the result stream, until a
core reset or a STATUS write with bit 2 set clears it (see :doc:`interface`
for the cycles). Releases 1.4 and 1.6 read zero in that bit.

Units
-----

  ===========  ============================================================
  unit         function
  ===========  ============================================================
  win_buf      stream input, framing and length errors, the window sums, two
               raw pixel banks used ping-pong, pixel read port in binary32
  psf_eval     factors from the Gaussian table, pixel vectors to the lanes,
               largest residual, table access for the configuration
  rcp_log      1/mu and ln mu, one result a cycle, latency 8
  acc_lane     one multiplier and one adder over a share of the E sums,
               held in its register file (LANES copies)
  solver       read-out of the sums, Cholesky, substitutions, update,
               clamps, floor and convergence, LL read-out
  fit_seq      window and model sequencing, starting values, likelihood
               test, result assembly
  res_out      result stream, reset notice
  ring_node    ring frames, hop count, acknowledge, fixed latency
  cfg_regs     crossing into clk, configuration registers, table port
  ===========  ============================================================

Memories
~~~~~~~~

  =====================  ===================  ==================================
  macro                  wrapper              use
  =====================  ===================  ==================================
  two fakeram_256x64     ``sram_256x64``      window banks, raw pixels four to a
                                              word, words 0 to 20
  one fakeram_256x64     ``sram_256x64``      Gaussian table
  one fakeregfile_32x46  ``rf_32x46``         lane sums, bits 31:0; bits 45:32
  per lane                                    are written as zero
  one fakeram7_128x64    ``sram_128x64``      solver working matrix, two entries
                                              to a word
  =====================  ===================  ==================================

The chip enable of a macro, or the read and write enables of a register
file, is asserted only in cycles in which the macro is read or written. With
no window in the block and no register access, every macro is disabled.

Each wrapper holds the macro as ``u_macro`` and forces its enables low while
``test_mode`` is high. The macro's clock pins are behind a clock gate in the
wrapper that opens only in a cycle with a read or a write, because its
enable is the masked chip enable, or the OR of both port enables of the
register file. Every read is registered before any logic uses it.

Schedule
~~~~~~~~

The evaluator presents one pixel vector every P = max(4, ceil(E / LANES))
cycles. During slot s (0 to P-1) of a pixel, lane l multiplies the operands of
entry s x LANES + l, if that entry exists, and adds the product to the sum at
address s of its register file. An entry comes back to its lane every P
cycles, so the add, read and write-back loop closes in four cycles, with the
adder's result forwarded to its input while the write is still in flight. The
lanes never stall. The pixel vector is held in a double-buffered register
that every lane reads.

The latency of every unit is independent of the data, so an iteration at n
parameters always takes the same number of cycles. The budget for LANES = 4:

  ==============================  ================  ===================
  step                            n = 4, P = 4      n = 10, P = 17
  ==============================  ================  ===================
  factors, two table reads each   36 + 20           108 + 20
  pixel pass, 81 P                324               1,377
  pipeline drain                  35                35
  read-out, two entries a cycle   8                 33
  Cholesky and substitutions      200               650
  update and checks               20                20
  total, against the bound        643 of 700        2,243 of 2,400
  ==============================  ================  ===================

With LANES = 3 a three-emitter pass alone takes 1,782 cycles and the bound is
missed. LANES = 5 or 6 shortens it to 1,134 or 891 cycles.

With the hold bit clear, a window that is complete when the previous result
is handed to the output starts its fit within four cycles.

Clocks, resets and modes
------------------------

``clk`` (1,000 MHz in the faster grade, 900 MHz in the other) clocks
everything but the ring node, which runs on ``ring_clk`` (100 MHz,
asynchronous). Both grades run the same cycles, so every bound in cycles
holds for either. The only crossing is in ``cfg_regs``: a
request is held in ring-domain registers and passed by a four-phase request
and acknowledge handshake through ``sync_handshake`` synchronizers, each fed
straight from the sending domain's request or acknowledge flop. Each side
copies the other's held data into its own register in the first cycle that
it sees the synchronized request or acknowledge. Resets clear only the
request, acknowledge and state flops, never the held address, write data or
read data.

Each reset input is asynchronous and is synchronized by two flops in its own
domain. All logic uses synchronous resets, because no ASAP7 scan flop has an
asynchronous reset.

A core reset alone drops the window being fitted and both banks, holds
``s_axis_tready`` and ``m_axis_tvalid`` low, and returns the configuration
registers to their defaults, with the hold bit set. The Gaussian table keeps
its contents. A ring request that meets a core reset is performed after it,
against the reset values, even when the node has already refused its frame
by time-out. After the reset the result stream first sends the reset notice.

A ring reset alone clears the ring node. The node can still send bytes at the
first three ``ring_clk`` edges at which ``ring_rst_n`` is low, and sends none
from the fourth. The core goes on fitting with its configuration. After the
reset the node ignores its input until ``ring_in_valid`` is low at a
``ring_clk`` edge from the third after ``ring_rst_n`` rises, so the first
byte that it takes comes at the fourth edge or later.

No port accepts a transfer while the logic behind it is in reset.

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1,
and ``clk`` and ``ring_clk`` run at 100 MHz. Full scan uses 8 balanced
chains. The ring-domain flops form one segment, joined to core flops by a
lockup latch. ``test_mode`` holds every SRAM's enables low. Clock gates take
``scan_en`` on their test-enable pin.

Power and clock gating
----------------------

Each pipeline register group has a clock gate of its own (``cg_cell``),
enabled by the valid bit of the stage that feeds it, so every gate and
isolation enable comes straight from a flop. At least 90% of flops sit behind
clock gates. The operands of the lanes' and the solver's multipliers and
adders are forced to zero when no operation is scheduled, because the pixel
register and the SRAM read data keep changing for other users. The seven
arithmetic units of the evaluator's pixel path and its reciprocal and
logarithm unit take their operands from registers that load only for them and
hold between loads, so they are left without isolation. Forcing their operands
to zero between loads would only add toggles.

The evaluator's factor stage has a gate of its own below the unit gate. Its
enable, ``factor_en``, is a flop on the free clock loaded with the pass start
and the stage register's next state, so the gate is open from the start of a
pass until the last factor has left the stage pipeline, and shut for the rest
of the pass.

These fine gates hang from one coarse gate for each unit (``u_cg_unit``, and
``u_cg_read_side`` in the window buffer): the evaluator, each lane, the
solver, the sequencer, the read side of the window buffer, the result stream
and the core side of the configuration registers.
Every coarse gate is an instance of ``unit_gate``, which holds the gate and
its enable. The enable is a flop, ``unit_on``, with nothing between its
output and the gate. It is loaded in every cycle with the OR of the unit's
own activity and a flop of the sending unit that is high in the cycle before
the pulse that starts the unit's work, so it is high in every cycle in which
a fine gate enable, an SRAM enable or a flop of the unit can change, and no
pass, iteration or result takes longer. The terms are listed in
:doc:`units`. At idle the free-running tree therefore reaches the coarse
gates, the input side of the window buffer, the two window banks' gates and
the few flops that must follow a port or a reset in any cycle.

A core reset sets every ``unit_on``, so the units see a reset of two cycles
or more. A reset of one cycle can meet a closed gate. A unit is closed only
when its flops hold their reset values or values that its next start
rewrites, and the flops for which this does not hold (the reset notice, the
output register's gate enable, the input framing and the handshake state)
run on the free clock.

An idle engine (clock running, no windows) draws at most 15% of the full-load
standard-cell power, and one at a quarter of the sustained window rate at
most 40%, both at SS, 0.63 V, 100 C. There the kit's cells leak about eight
times as much as at TT while their switching power falls by about a fifth, so
leakage decides the idle ratio. Synthesis and the stages up to the route use
LVT as the base threshold and SLVT only on paths that need it, at most 32% of
cells.

After the route, the leakage stage moves every cell that has the slack for it
to a higher threshold: SLVT to LVT and LVT to RVT, which leaks about a
seventh of LVT. The cells of each threshold have the same footprint and pins,
so no cell moves and no wire changes. A cell moves in a pass when its worst
setup slack at SS exceeds the pass's threshold, from 400 ps down to 50 ps, and
every path that then falls below the floors takes the swaps along it back.
The setup floor is 20 ps at the 1,000 MHz grade's period, so that the sign-off
keeps a margin over its own extraction, and the hold floor is 3 ps at FF.
Three more passes, at 50, 40 and 30 ps, move logic cells alone, because a
register that changes threshold loads its clock net differently and moves
the clock's arrival at its neighbours, and a path that misses for that reason
holds no swap to take back. A pass that leaves a path below a floor all the
same is taken back whole and ends the passes. The clock tree's buffers and gates keep their
threshold, so that the skew that the tree builder balanced stays, and so do
the spares, kept for metal-only changes, and the cells that synthesis marked
dont_touch. The ECO stage then places the fill again, with RVT fill between
RVT cells, and mends the hold misses under the shift constraints, because an
RVT scan flop needs more hold time at its scan input.

Floorplan
---------

The die is 216.054 um by 136.620 um (29,517 um2) with its long edge north,
and the core is inset by 2.16 um, eight rows, on every side. The outline was
sized once, from the netlist synthesized from the frozen RTL, and is now fixed,
so that later netlists move the utilization and not the outline. Cells and
macros came to 15,113 um2, which at 54% and 1.6:1 asks for a core of
27,987 um2. Rounded up to whole rows of 0.27 um and sites of 0.054 um this
gives 211.734 um by 132.300 um (490 rows of 3,921 sites). The starting
utilization must stay within one point of 54%. Data flows from the
north-west (stream in, window buffer) through the centre (evaluator over the
lanes) to the east (solver, fit state) and back to the north-east (results).

  ====================  ===========================================  ===========
  object                place                                        orientation
  ====================  ===========================================  ===========
  window banks          stacked against the west edge, below a       MY, pins
                        channel of about 10 um under the north edge  face east
  Gaussian table        against the east edge, north half            R0, pins
                                                                     face west
  fit state             against the east edge, below the table       R0
  lane register files   a row along the south edge, one under each   R0 or MY
                        lane, port logic beside the pin face
  evaluator, rcp_log    north centre
  lanes                 a row across the south centre
  ====================  ===========================================  ===========

Input stream pins take the west half of the north edge and result pins the
east half, on M5, in the order given in :doc:`interface`. Ring, scan and test
pins, ``clk`` and ``rst_n`` take the south edge. Macros keep a halo for hold
buffers and sit flush with the core edge, because rows narrower than 14 um
beside a macro get no taps. Signals route on M1 to M7. SRAM clock pins hang on
their wrappers' clock gates, and each such gate is fed three buffers higher
in the tree than a register gate would be, so that the macro clock arrives
ahead of the flops that launch into its 50 ps hold window.

Power grid
----------

The grid is one mesh for VDD and VSS from the M1 and M2 rails up to the M8 and
M9 straps, which carry the block's supply pins. Each strap layer holds VDD and
VSS straps side by side, and the offset counts from the core's lower left
corner.

  =====  ==========  ========  ========  ===================================
  layer  width (um)  pitch     offset    role
  =====  ==========  ========  ========  ===================================
  M1     0.018       row       rails     cell rails
  M2     0.018       row       rails     cell rails, vias to M5
  M5     0.12        5.4 um    1.08 um   vertical straps
  M6     0.288       5.4 um    1.08 um   horizontal straps
  M7     0.544       10.8 um   5.4 um    vertical straps between signals
  M8     1.6         10.8 um   5.4 um    supply pins
  M9     1.6         10.8 um   5.4 um    supply pins
  =====  ==========  ========  ========  ===================================

Each SRAM macro gets M5 straps of its own at a 2.16 um pitch, which land on
every M4 supply stripe of the macro and reach the core grid through the M6
straps that cross it. The core grid stops 0.5 um short of each macro, except
above the lane register files, where it stops 0.2 um short. Their tops lie at
18.96 um and the VSS strap of M6 above them starts at 19.296 um, so only then do
the core's M5 straps reach it with a whole via. Every via that the grid asks
for is placed. The via arrays above M6 are spread to a cut pitch of 0.078 um on
V6 and V7 and 0.114 um on V8, to keep their spacing rules.

The static drop on each rail must stay under 3% of the supply, with every SRAM
at full load. The largest drop is at the register file of lane 3, which draws
its current through the M6 straps that cross it.

Timing budget
-------------

At the slow corner a register-to-register path has 1,111 ps less 30 ps of
uncertainty, about 55 ps of 5% derate, and the flop's clock-to-output and
setup, which leaves about 950 ps for logic and wire. An SRAM's typical-only
view costs 10% derate on its 218 ps access, so its read data is registered
before any logic, and its inputs come from flops placed at its pins. FP32
multiplies take three stages and adds three. Division and square root share
one radix-4 unit with at most 16 cycles from operands to rounded result. The
reciprocal and logarithm are pipelined to one result a cycle. The streams
have 450 ps outside the block each way, so every stream input is captured in
a flop and every stream output comes from a flop. Ring ports have 5 ns each
way at 100 MHz, and in ``shift`` every port has 5 ns.

Spare cells
-----------

The layout holds groups of spare cells, so that a later change of the logic
can be made in metal alone. The spares must take a change of up to 40 gates
and 4 flops inside any one unit, and of up to 150 gates over the block. They
are not part of the function: no spare has a path to an output.

A group is 28 cells, all LVT. Its kinds come from the synthesized netlist's
histogram (80,042 cells), in which the most used gates are the inverter
(14,001), AO32 (6,854), the full adder (5,955), OA332 (3,244), OA222 (2,921),
OR2 (2,548), AO21 (2,522), AND2 (2,250) and NOR2 (1,963).

  =================================  ======  ===========================================
  cells                              count   use
  =================================  ======  ===========================================
  INVx1, NAND2x1, NOR2x1             2 each  the basic two-input kinds
  AOI21x1, OAI21x1, AOI22x1          1 each  inverting AND-OR and OR-AND
  XOR2x2, XNOR2x2                    1 each  compares and parity
  AND3x1, AND4x1, AND5x1             1 each  the wide ANDs of the compares and decodes
  AO21x1, AO32x1, AO222x2, AO332x1   1 each  the AND-ORs that synthesis uses most
  OA222x2, OA332x1                   1 each  the OR-ANDs that synthesis uses most
  BUFx4                              2       a buffer of middle drive for a long new net
  HB1xp67, HB2xp67                   1 each  hold delay for a short new path
  SDFHx1                             2       scan flops
  TIELOx1, TIEHIx1                   1 each  the group's ties
  =================================  ======  ===========================================

That is 20 logic gates, two buffers, two delay cells and two flops a group.
The full adder is left out, since a change to an adder takes a datapath of
its own, beyond a metal-only change. Every input of a gate, buffer or delay
cell is tied, the gates alternating between the group's two ties, and every
output is open. Those cells are dont_touch, so that no repair sizes or
removes them.

The groups lie on a grid of 8 columns and 6 rows over the core, at a pitch of
26.47 x 22.05 um, each group in four rows around its grid point. A point whose
group would reach into a macro, its halo or its pin strip is dropped, which
leaves 35 of the 48 points. A box of 53 x 44 um holds at least four points
wherever it lies, and every unit's placed region grown by 15 um is larger than
that, so every unit has two groups or more, 40 gates and 4 flops, within
reach unless a macro takes the points. Two more groups lie beside the centre
of the ring-domain flops, so 37 groups hold 1,036 cells (128.4 um2, 0.46% of
the core area), about 1% of the placed standard cells.

The spare flops are ordinary sinks of the clock tree and no clock gate feeds
them. The flops of the grid's groups hang on ``clk`` and are clustered with
the functional sinks beside them, and those of the two ring groups hang on
``ring_clk``. A short new path into a spare flop then meets the clock of the
flops around it. Their D input is tied low and their scan enable is on
``scan_en``, and the stitch takes them into the eight chains with every
other scan flop. The ring groups' flops join chain 7's ring-domain segment
ahead of its lockup latch. The 74 spare flops count as ungated in the gated
share, and their clock power is part of the idle power.

Placement inserts the groups after global placement and the tie repair, before
the chains are stitched and before the clock tree (``flow/spares.tcl``).
``scripts/check_spares.py`` judges the spares of a placed or routed DEF: the
groups equal in content, each input on its own group's tie and each output
open, each flop ungated on ``clk`` or ``ring_clk`` with D tied and its scan
enable on the enable tree, and for each unit the spares inside its placed
region (the bounding box of its cells) or within 15 um of it: at least 40
gates and 4 flops of the unit's own clock, and 150 gates over the block.
``make runs/spares.tsv`` lists every spare with its kind, place and clock.

Functional ECO
--------------

A change that needs new logic on a routed layout without spares is made as a
functional ECO, as release 1.3 added the edge flag. The changed RTL goes
through the unchanged synthesis script (``make eco-synth``), and because
registers keep their names in synthesis, the new fan-in cone of the changed
register is taken from its netlist (``make eco-cone``). The stages
``cone_insert`` and ``cone_final`` (``make eco-layout``) copy the cone into
``build/fennel_lfe/final/final.odb``, remove the tie cell that held the
register's input, place the new cells in free sites with every placed cell
locked, reroute the touched nets incrementally, refill, and repair only
misses on extracted parasitics. Release 1.3's cone had 74 cells and was
placed and routed in about two minutes without a repair.

Metal-only ECO
--------------

Release 1.5 adds the edge-seen bit to release 1.4's routed layout in metal
alone: every cell, fill cell and place stays, and the new logic is built from
spares that release 1.4 left for it. It is not released. Its targets need
release 1.4's layout, which the flow builds up to commit 217bf72, before the
leakage stage, and neither ``make signoff`` nor CI runs them.

Two registers on the free ``clk`` hold the bit. ``edge_offered`` in
``res_out`` is 1 in the cycle after one in which the output register held
the header of a result whose status bit 7 is set. The output register holds
a header when it is valid and the beat count is 1 with the skid register
empty, or 2 with it full, since the count counts beats that left the record
and runs one beat ahead of the output register, two with the skid register
full. A result with bit 7 has at least one emitter, so its record cannot be
replaced while its header waits. ``edge_seen`` in ``cfg_regs`` is set in the
cycle after ``edge_offered`` was 1 while the header is no longer in the
output register, which only a take or a core reset can cause, and it is
cleared by a STATUS write with data bit 2 set unless it is set in the same
cycle. ``m_axis_tready`` reaches neither register, so the port registers and
their budgets stay as they were. Both registers take the synchronized core
reset in their D logic, because a spare flop has no reset pin, and the reset
term also drops a take at the reset's own edge.

The change is described once as RTL, in
``eco/edge_seen_rtl.patch`` applied to a copy of the sources under ``build/``,
and once as a netlist patch in the spare masters, ``eco/edge_seen.cells``,
written by hand from the difference between the two RTL versions.

The patch reuses the nets of release 1.4 that already carry a needed
function. In ``res_out`` these are the inverted outputs of ``out_valid_q``,
``status_q[7]`` and ``skid_valid_q``, the skid flag itself, the decodes of a
beat count of 1 and of 2, and a net of the synchronized core reset. In
``cfg_regs`` they are the decode of a STATUS address, the EXEC state, the
write flag, data bit 2, the read condition in EXEC, the next state of
``core_rdata_q[2]`` and a reset net. What is left to build is:

  ============  =====  ==========================================================
  unit          cells  function
  ============  =====  ==========================================================
  ``res_out``   5 + 1  valid edge status (NOR2), beat 1 (INV), header beat for
                       either state of the skid register (AO32), the mark and
                       the flop's next state (two AND3), ``edge_offered`` (SDFH),
                       the take (NOR2)
  ``cfg_regs``  6 + 1  STATUS address (INV), clear (AND4), held bit (NOR2), next
                       state with the reset (AO32), ``edge_seen`` (SDFH), its
                       true value (INV), read bit 2 (AO32)
  ============  =====  ==========================================================

That is 12 gates and two flops, against 100 gates and 6 flops of ``clk`` in
reach of ``cfg_regs`` and 261 gates and 24 flops in reach of ``res_out``.
Both flops run on the free ``clk`` and hold the register's value, so their
QN gives its complement. The input D of ``core_rdata_q[2]`` moves from its
old net to the new read gate, whose OR input takes that old net. No existing
cell loses its function.

The patch changes the pins of 35 nets: the 12 new nets, 14 design nets that
gain a load (one of them also loses the moved input), the outputs of the two
flops, and 7 tie nets of the four groups used, which lose loads. The detailed
router may move a neighbouring net to clear a rule next to a new wire, and
one such net for each changed net is allowed, so the bound on rerouted nets
is 70.

``scripts/metal_map.py`` binds each patch cell to a free spare of its master
inside the unit's reach (15 um from a placed cell of the unit) and nearest to
the cells at the other ends of its nets, never a spare named in the list of
earlier changes, and never a ring group's flop for a ``clk`` register. It
writes the edits, the spares used and the register map (spare, register,
phase). The stage ``metal_map`` applies the edits to a copy of
``build/fennel_lfe/final/final.odb``, after the final DEF and netlist are
checked against ``eco/release_1.4.sha256``. The edited netlist, with each
spare flop renamed after its register as the resynthesized patched RTL names
it, is proved equal to the patched RTL before any wire is routed
(``make metal-proof``). The proof's hints are release 1.4's synthesis
stages with the change added to each (``scripts/eco_stages.py``): the two
new registers as the patched RTL's synthesis names them, and STATUS bit 2
ORed into the next value of ``core_rdata_q[2]``, which release 1.4 reads
as 0. The hints guide the search only; the checker believes nothing in
them. With the patched RTL's own stages, whose products are built unlike
release 1.4's, the proof ended without an answer. The stage ``metal_route`` makes the same edits in a
new session, checks that the netlist equals the proved one, and routes the
changed nets incrementally with every cell, fill cell and other wire held
where the router allows. No repair runs. The sign-off's reference netlist
of the metal configurations is the mapped netlist, which holds the change
in release 1.4's structure; the patched RTL resynthesized builds the
multipliers differently.
