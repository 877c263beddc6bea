Fennel-LFE interface
====================

This document defines everything that can be observed at the ports and
registers of ``fennel_lfe``. Numbers are binary32 unless stated, and a field
``[h:l]`` counts bits from 0.

Ports
-----

  ==================  ===  =====  ========  ====================================
  port                dir  width  clock     function
  ==================  ===  =====  ========  ====================================
  ``clk``             in   1                core clock, 1,000 or 900 MHz
  ``rst_n``           in   1                core reset, active low, asynchronous
  ``s_axis_tdata``    in   64     clk       window beats
  ``s_axis_tvalid``   in   1      clk
  ``s_axis_tlast``    in   1      clk       last beat of a window
  ``s_axis_tready``   out  1      clk
  ``m_axis_tdata``    out  64     clk       result beats
  ``m_axis_tvalid``   out  1      clk
  ``m_axis_tlast``    out  1      clk       last beat of a result
  ``m_axis_tready``   in   1      clk
  ``ring_clk``        in   1                ring clock, 100 MHz
  ``ring_rst_n``      in   1                ring reset, active low, asynchronous
  ``ring_in_data``    in   8      ring_clk  frame bytes from the previous node
  ``ring_in_valid``   in   1      ring_clk
  ``ring_out_data``   out  8      ring_clk  frame bytes to the next node
  ``ring_out_valid``  out  1      ring_clk
  ``scan_en``         in   1                scan shift enable, 0 in operation
  ``test_mode``       in   1                test mode, 0 in operation
  ``scan_in``         in   8                scan chain inputs
  ``scan_out``        out  8                scan chain outputs
  ==================  ===  =====  ========  ====================================

Both streams follow AXI4-Stream: a beat moves in a cycle where ``tvalid`` and
``tready`` are both high, and a sender keeps ``tvalid`` and the data stable
until then. ``s_axis_tready`` and every result output are driven from flops.

Pin order
~~~~~~~~~

The stream pins sit on the north edge in the order of the stream switch's
port list, from west to east: ``s_axis_tvalid``, ``s_axis_tready``,
``s_axis_tdata[0]`` to ``s_axis_tdata[63]``, ``s_axis_tlast``, then
``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[0]`` to
``m_axis_tdata[63]``, ``m_axis_tlast``. All other pins are on the south edge,
with ``clk`` and ``rst_n`` at its centre.

Windows
-------

A window is 22 beats. Beat 0 is the header, with the window tag in bits 31:0;
bits 63:32 are ignored. Beats 1 to 21 hold the 81 pixels in raster order,
four a beat, pixel 4(b-1)+l in bits 16l+15:16l of beat b. Pixel 80 is in
bits 15:0 of beat 21 and the other three fields of that beat are ignored. A
pixel is an unsigned count in units of 1/16 photon. ``tlast`` is high on beat
21 and on no other beat.

A window whose ``tlast`` comes before beat 21, or not on beat 21, is a length
error. The engine takes beats up to and including the next ``tlast`` and
answers with a length-error result. Until the first correctly framed window
after a core reset, a length error is reported with status 0x09 and a tag of
zero, because the header it would carry may be a pixel beat of a window cut
by the reset.

The engine holds up to two windows, each in a bank of its own, and a bank is
freed when its window's result is handed to the output. ``s_axis_tready`` is
high in every cycle in which a window is under way or a bank is free, from
the cycle after the bank is freed, and low in every other cycle, leaving
aside the cycles of a core reset.

Results
-------

Every window gets one result, in the order the windows arrived. A result is
2 + 2m beats for m kept emitters, with ``tlast`` on the last.

  ====  ========  ===============================================
  beat  bits      field
  ====  ========  ===============================================
  0     31:0      tag
  0     39:32     status
  0     41:40     emitter count m
  0     47:42     zero
  0     55:48     iterations, the number of updates over all the
                  window's fits, saturating at 255
  0     63:56     zero
  1     31:0      background b
  1     63:32     log-likelihood LL of the reported model
  2+2e  31:0      x of emitter e, in pixels from the centre of
                  column 0
  2+2e  63:32     y of emitter e
  3+2e  31:0      intensity of emitter e, in photons
  3+2e  63:32     zero
  ====  ========  ===============================================

Status
~~~~~~

  ======  ===================================================================
  bits    meaning
  ======  ===================================================================
  3:0     0: fitted, m >= 1. 1: the one-emitter fit dropped its emitter,
          m = 0. 2: the one-emitter fit failed (pivot or numeric fault),
          m = 0. 8: length error, with the header's tag. 9: length error
          after a core reset, tag not valid (zero). No other code is used.
  4       a trial was rejected because it dropped an emitter
  5       a trial was rejected because it failed
  6       the reported fit reached its iteration limit without converging
  7       edge flag, from release 1.3. Set with code 0 when x or y of some
          reported emitter e < m is +0 or 8.0 (0x00000000 or 0x41000000),
          and zero with every other code. Release 1.2 reads zero here.
  ======  ===================================================================

Bits 4 to 6 are zero with codes 1, 2, 8 and 9. For codes 1 and 2, beat 1
holds the starting background and an LL of +0. For codes 8 and 9, beat 1 is
zero and the iteration count is zero.

The position clamp holds an emitter at +0 or 8.0 when the fit would move it
out of the window. The edge flag therefore marks a result in which some
emitter's true centre lies outside the window, and the processor must
discard or refit that emitter, found by its x or y. An emitter outside the
window can be dropped instead, so a result without the flag can still come
from a window with an emitter outside it. The flag compares bit patterns. A
value of -0 would not set it, but the clamp never gives one. An exact +0 or
8.0 that the fit reaches without the clamp sets the flag as well.

Reset notice
~~~~~~~~~~~~

After every core reset the first beat sent is a one-beat packet of all ones
with ``tlast``. No result beat can be all ones, because its upper half never
is: bit 63 of a header is zero, LL and y are never 0xFFFFFFFF, and bits
63:32 of an intensity beat are zero. A receiver discards any packet that
ends with an all-ones beat: it is either the reset notice or a result that
the reset cut short.

Configuration ring
------------------

Frames
~~~~~~

A frame is exactly 12 bytes, sent in 12 consecutive cycles with
``ring_in_valid`` high and followed by at least one cycle with it low. A run
of valid bytes of any other length is not a frame: the node discards it and
sends nothing for it.

  ====  =====================================================================
  byte  content
  ====  =====================================================================
  0     hop count, a signed byte
  1     command: bit 0 is 1 for a write and 0 for a read; bit 7 is the
        acknowledge; other bits are zero
  2, 3  register address, low byte first
  4-11  data, low byte first
  ====  =====================================================================

Every node sends every frame on, byte for byte. A byte that the node samples
at ``ring_clk`` edge S is sampled by the next node at edge S + 24. A frame
that arrives with a hop count above zero leaves with the count less one, and
one with a negative count leaves unchanged. A frame that arrives with a count
of zero is addressed to this node. The node acts on it, sends it on with a
count of -1 (0xFF) so that no later node acts on it, and sets the
acknowledge bit if it took the frame or clears it if it refused it. A read
that is taken leaves with the register's value in bytes 4 to 11. A refused
frame leaves its data unchanged. The master sends frames with the
acknowledge clear and retries refused ones.

A node refuses a frame when the address is not in the register map, when a
table access arrives while the engine is not idle, and when the core has not
answered within 12 ``ring_clk`` cycles of the frame's end (it then answers no
request until the core has answered the pending one).

Registers
~~~~~~~~~

  =======  ============  ========  ==========================================
  address  name          reset     fields
  =======  ============  ========  ==========================================
  0x0000   CONTROL       0x1       [0] hold
  0x0001   STATUS        0x0 in    [0] idle, see Hold and table access
                         [2]       (read); [1] the core holds a window
                                   (read); [2] edge seen, write one to
                                   clear (release 1.5 only; zero in 1.4
                                   and 1.6)
  0x0002   LIMITS        see       [7:0] iteration limit for one emitter,
                         right     [15:8] for two, [23:16] for three (10
                                   each); [25:24] maximum number of emitters
                                   (3). A limit of 0 acts as 1, and a
                                   maximum of 0 acts as 1.
  0x0003   TOLERANCE     see       [31:0] convergence tolerance in pixels
                         right     (0.01, 0x3C23D70A); [63:32] likelihood
                                   ratio threshold (20.0, 0x41A00000)
  0x0004   FLOOR         see       [31:0] intensity floor in photons (10.0,
                         right     0x41200000); [63:32] background minimum
                                   in photons (0.25, 0x3E800000)
  0x0005   GAIN          0x3F800   [31:0] gain of an added emitter's
                         000       starting intensity (1.0). The master sets
                                   it to about 1/G_0^2 of the loaded table
                                   (11 for a PSF width of 1.3 pixels),
                                   because an added emitter starts at the
                                   largest residual times the gain.
  0x1000-  TABLE         kept      the Gaussian table, word = address -
  0x10FF                           0x1000
  =======  ============  ========  ==========================================

Unused fields read as zero and are ignored on write. STATUS takes writes and
ignores every bit but bit 2. A core reset returns every register but TABLE to
its reset value.

Edge seen
~~~~~~~~~

STATUS bit 2 tells polling software that at least one result with an
emitter on the window's edge has left since software last cleared the bit,
so that it need not parse every result. The bit is set once the header beat
of a result whose status bit 7 is set has been taken on the result stream
(``m_axis_tvalid`` and ``m_axis_tready`` high), and stays set until a core
reset or a STATUS write with data bit 2 set clears it. The reset notice and
results with codes 1, 2, 8 and 9 never set it. Reads have no side effect,
because a read that the node refuses on its time-out may still be performed
by the core. Software therefore clears the bit before it scans the results.
A write with bit 2 clear changes nothing, and a ring reset leaves the bit as
it is.

The core performs each register request in one ``clk`` cycle, its execute
cycle: a read returns the values held in that cycle, and a write takes effect
at the edge that ends it. A header taken at ``clk`` edge E (the beat moves at
E) sets the bit at edge E + 1. A read whose execute cycle begins at E + 1 or
later returns it set, and one whose execute cycle begins at E or earlier does
not. The bit was added to release 1.4's layout as a metal-only ECO, in
release 1.5, which is not released. Releases 1.4 and 1.6 read zero in it.

Hold and table access
~~~~~~~~~~~~~~~~~~~~~

While the hold bit is set, the window being fitted is finished with all its
trials and its result is sent, and no other window starts, a length-error
window included. The input takes windows until both banks are full. The
engine is idle when the hold bit is set and no window is being fitted or
waiting for the output to take its result, even while results that the
output has taken have not yet left. Table reads and writes are taken only
while the engine is idle and refused otherwise. The hold bit is set by every
core reset, so no window starts until the master has restored the settings
and clears it.

Where requests meet
~~~~~~~~~~~~~~~~~~~

The table gives the outcome wherever two requests meet on one register,
memory or port. Outcomes marked (proposed) are not fixed by :doc:`spec` and
describe the present design.

  ================================  ============================================
  requests                          outcome
  ================================  ============================================
  setting written during a fit      The fit keeps the values copied at its
                                    start, and the new value is used from the
                                    next window. Each register is copied whole,
                                    so a fit that starts between two writes
                                    uses the new value of the first and the old
                                    value of the second. Settings that must
                                    change together are written under hold.
  write in the cycle a fit starts   (proposed) The copy takes the value from
                                    before the write, and the write applies
                                    from the next window. A hold bit set in
                                    that cycle does not stop the fit.
  ring read after a ring write      The node passes one request at a time to
                                    the core, so a read taken after a write
                                    returns the written value.
  table write, hold bit clear       Refused, also when no window is being
                                    fitted, because the engine is idle only
                                    under hold. The word keeps its value, and
                                    the frame leaves with the acknowledge
                                    clear and its data unchanged.
  table access, evaluator reads     They never meet, because table access is
                                    refused unless the engine is idle.
  window, both banks full           The header waits with ``s_axis_tready`` low
                                    until a bank is freed. The beats of a
                                    window whose header was taken are never
                                    held off, and no window is lost or
                                    reordered.
  result back-pressure              Results are never dropped. Behind a stalled
                                    result the output can hold one more
                                    result, the sequencer one more fitted
                                    window and the input the other bank, so at
                                    most four windows are taken whose results
                                    have not left, and ``s_axis_tready`` then
                                    stays low.
  core reset, stream ports          Both streams follow ``rst_n`` through its
                                    synchronizer. A beat can still move at the
                                    first three ``clk`` edges at which
                                    ``rst_n`` is low, and none moves before the
                                    fourth edge after it rises. A window beat
                                    offered from the first cycle after the
                                    reset waits until then, and the first
                                    result beat taken is the reset notice.
  core reset, result back-pressure  ``m_axis_tvalid`` falls with the reset
                                    whatever ``m_axis_tready`` does, so a
                                    stalled beat is withdrawn and the rest of
                                    its result is never sent. After the reset
                                    the reset notice is offered and held until
                                    taken. The receiver discards it together
                                    with the cut result.
  core reset, ring request          The request stays pending on the ring side,
                                    and the core answers it after the reset,
                                    against the reset values. If the ring side
                                    has already refused the frame by time-out,
                                    the master retries it. A frame started in
                                    the first ring cycle after the reset is
                                    taken, and a write in it applies over the
                                    reset values.
  ring reset, ring request          The frame is lost with the ring node's
                                    contents. A reset that reaches the node
                                    before the request is made loses the
                                    request. Once the request is made, the core
                                    completes its side and the acknowledge is
                                    dropped when the request falls, so a write
                                    can be performed although no acknowledge
                                    came back. The master's retry repeats it.
  ring reset, then a frame          The reset passes a two-flop synchronizer.
                                    The first frame taken has its first byte
                                    at the fourth ``ring_clk`` edge after
                                    ``ring_rst_n`` rises or later, with
                                    ``ring_in_valid`` low at an edge from the
                                    third on before it. The node ignores an
                                    earlier frame, and nothing of it comes
                                    back.
  ring reset, streams               Neither stream sees a ring reset, and the
                                    settings and the table keep their values.
  edge header taken, STATUS read    A header taken at edge E is seen by a read
                                    whose execute cycle begins at E + 1 or
                                    later. A header that is offered but not
                                    yet taken, also while the skid register
                                    holds the next beat, does not set the bit.
  edge header taken, STATUS clear   The set wins. A header taken at the edge
                                    where the clearing write's execute cycle
                                    begins leaves the bit set after the write.
                                    One taken an edge earlier sets the bit
                                    before the write, which clears it.
  core reset, edge header taken     The bit is cleared. A header taken at the
                                    edge where the synchronized reset acts, or
                                    at the edge before it, does not set the bit
                                    afterwards, and neither does one that the
                                    reset withdraws.
  ring reset, edge seen             The bit keeps its value.
  ================================  ============================================
