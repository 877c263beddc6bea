Fennel-LFE unit boundaries
==========================

The units of ``fennel_lfe`` meet at the signals below. All of them are in the
``clk`` domain unless marked, every unit has the ports ``clk``, ``rst_n``
(synchronous, active low, from the top's synchronizer) and ``scan_en`` (to
its clock gates' test enable), and units with an SRAM also take
``test_mode``. A pulse is high for one cycle. Every control signal that
crosses a unit boundary comes from a flop. Vectors of binary32 values are
packed arrays, for example ``logic [9:0][31:0]``, element 0 first.

Instances
---------

  =========================  ===========  ======================================
  instance                   module       memory instance
  =========================  ===========  ======================================
  ``u_win_buf``              win_buf      ``u_bank0/u_macro``,
                                          ``u_bank1/u_macro``
  ``u_psf_eval``             psf_eval     ``u_table/u_macro``
  ``u_psf_eval/u_rcp_log``   rcp_log
  ``gen_lane[l].u_lane``     acc_lane     ``u_rf/u_macro``
  ``u_solver``               solver       ``u_state/u_macro``
  ``u_fit_seq``              fit_seq
  ``u_res_out``              res_out
  ``u_ring_node``            ring_node
  ``u_cfg_regs``             cfg_regs
  =========================  ===========  ======================================

Shared modules: ``fp_add``, ``fp_mul`` (latency 3, one operation a cycle,
ports ``in_valid``, ``a``, ``b``, ``out_valid``, ``y``), ``fp_divsqrt``
(ports ``start``, ``op_sqrt``, ``a``, ``b``, ``busy``, ``done``, ``y``, at most
16 cycles), the package ``fp_pkg`` (comparisons, ``f_abs``, ``f_neg``,
``u2f_exact``, ``f_scale2``), ``cg_cell`` (``clk``, ``en``, ``test_en``,
``gclk``), ``sync_2ff`` and ``sync_handshake`` (``clk``, ``d``, ``q``) and the SRAM
wrappers. ``sync_2ff`` takes a reset port. ``sync_handshake`` takes a level
that a flop in the other domain launches, and its first stage holds the
complement, so that with the kit's inverted-output flops no gate stands
between the sending flop and the first stage.

SRAM wrappers
-------------

  ============  =========================================================
  wrapper       ports
  ============  =========================================================
  sram_256x64   ``clk``, ``scan_en``, ``test_mode``, ``ce``, ``we``,
                ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
  sram_128x64   ``clk``, ``scan_en``, ``test_mode``, ``ce``, ``we``,
                ``addr[6:0]``, ``wdata[63:0]``, ``rdata[63:0]``
  rf_32x46      ``clk``, ``scan_en``, ``test_mode``, ``re``, ``raddr[4:0]``,
                ``rdata[45:0]``, ``we``, ``waddr[4:0]``, ``wdata[45:0]``
  ============  =========================================================

A read returns the word in ``rdata`` after the next rising edge, straight from
the macro. A write and a read of the same register-file address in one cycle
return the old word. The macro clock pins are driven by the wrapper's own
clock gate, ``u_cg_macro``, enabled by ``ce`` (``re`` or ``we`` for the
register file) in a cycle without ``test_mode``. The macros' simulation
models are in ``tests/models``.

Unit clocks
-----------

Each unit below runs from its own coarse clock gate, ``u_cg_unit`` (an
instance of ``unit_gate``), whose output ``unit_clk`` drives the unit's fine
gates, its SRAM wrappers and its other flops. The gate's enable is the flop
``unit_on`` on ``clk`` inside ``unit_gate``, loaded from the port ``wake``. It is set
by reset and otherwise holds the wake terms of the previous cycle, so it is
high in every cycle in which a fine gate, an SRAM enable or a flop of the unit
can change. A unit that starts on a pulse from another unit wakes on a flop of
the sender that is high in the cycle before the pulse (the ``_soon`` signals
below), so no step of a fit takes longer.

  ==============  ===================================================  ==========================
  unit            wake terms of ``unit_on``                            on the free clock
  ==============  ===================================================  ==========================
  psf_eval        ``pass_soon``, ``pass_start``, ``start``,             ``unit_on``, ``factor_en``
                  ``running``, ``engine_idle``, ``tbl_en``
  acc_lane        ``vec_soon``, ``vec_valid``, ``solve_start``,         ``unit_on``
                  ``rd_active``, ``rd_en``, the lane's valid chain
  solver          ``solve_soon``, ``start``, ``running``,               ``unit_on``
                  ``slot_q``, ``arith_q``, the divider's ``busy``
  fit_seq         next state other than IDLE, ``win_held``             ``unit_on``,
                                                                       ``engine_idle``, ``step_on``
  win_buf         ``pix_rd_soon``, ``pix_rd_en``                        the input side, see below
  res_out         ``result_soon``, ``res_valid``, ``notice_q``,         ``unit_on``, ``notice_q``,
                  ``have_q``, ``out_valid_q``, ``skid_valid_q``         ``feed_q``
  cfg_regs        ``req_seen``, a state other than IDLE                 see below
  ==============  ===================================================  ==========================

The window buffer's gate is ``u_cg_read_side``, also an instance of
``unit_gate``.
It clocks only the pixel read. The input side follows the stream port in
every cycle and keeps ``clk``: the pin stage, framing, window sums, slot
registers, bank pointers and the two bank gates. In cfg_regs the gate clocks
the acknowledge, the table port flops and the answer and settings gates. The
request synchronizer, the state, the settle counter, ``set_en_q``,
``answer_en_q``, ``restore_q`` and the request gate act in the first cycle
in which the request is seen, so they keep ``clk``. ``engine_idle`` follows
``cfg_hold`` while the sequencer is stopped. ``notice_q`` and ``feed_q`` must
be set by a core reset of a single cycle, which can come while the result
clock is stopped. ring_node and the ring side of cfg_regs run on ``ring_clk``
without a coarse gate.

win_buf
-------

  ====================  ===  ===================================================
  signal                dir  meaning
  ====================  ===  ===================================================
  ``s_axis_*``          in   the input stream ports
  ``win_ready``         out  the bank at the fit pointer holds a whole window
  ``win_error``         out  with win_ready: that window was a length error
  ``win_tag_valid``     out  with win_error: the tag is valid (status 8, not 9)
  ``win_tag[31:0]``     out  the window's tag
  ``win_pixsum[22:0]``  out  P, the sum of the 81 raw pixels
  ``win_border[20:0]``  out  B, the sum of the 32 border pixels
  ``win_peak[6:0]``     out  raster index of the brightest pixel
  ``win_release``       in   pulse: the fit of that bank is over; the fit
                             pointer moves to the other bank
  ``win_held``          out  some bank holds a window (STATUS bit 1)
  ``pix_rd_soon``       in   a pixel read can come in the next cycle
  ``pix_rd_en``         in   pulse: read pixel ``pix_rd_idx[6:0]`` of the bank
                             at the fit pointer
  ``pix_rd_data``       out  that pixel as binary32 (raw x 2^-4), two cycles
                             after ``pix_rd_en``
  ====================  ===  ===================================================

Banks fill alternately and are fitted in the same order. Raw pixels are
stored four to a word, beat b at word b-1.

psf_eval
--------

  ========================  ===  ================================================
  signal                    dir  meaning
  ========================  ===  ================================================
  ``pass_soon``             in   ``pass_start`` can come in the next cycle
  ``pass_start``            in   pulse: start a pass
  ``pass_m[1:0]``           in   number of emitters, 1 to 3, held during the pass
  ``par[9:0][31:0]``        in   parameters, held during the pass
  ``pass_done``             out  pulse, the cycle after the last vector slot
  ``pass_fault``            out  with pass_done: rcp or ln faulted at some pixel
  ``res_max[31:0]``         out  with pass_done: largest residual
  ``res_max_idx[6:0]``      out  with pass_done: its raster index
  ``pix_rd_soon``           out  the pass control runs; a pixel read can come in
                                 the next cycle
  ``pix_rd_en``,            out  window pixel reads
  ``pix_rd_idx[6:0]``
  ``pix_rd_data[31:0]``     in
  ``vec_soon``              out  a vector is loaded, ``vec_valid`` is high in the
                                 next cycle
  ``vec_valid``             out  a slot of the current pixel vector
  ``vec_slot[4:0]``         out  slot number s, 0 to P-1
  ``vec_first``             out  the vector is pixel 0 of the pass
  ``vec_n[3:0]``            out  n, held during the pass
  ``vec_j[9:0][31:0]``      out  J[0..9] (unused entries zero)
  ``vec_w[9:0][31:0]``      out  W[0..9] (unused entries zero)
  ``vec_r[31:0]``           out  residual r
  ``vec_term[31:0]``        out  likelihood term
  ``engine_idle``           in   the engine is held idle, so the table can be
                                 accessed
  ``tbl_en``                in   pulse: table access from cfg_regs (only while
                                 the engine is idle)
  ``tbl_we``                in   with tbl_en: write
  ``tbl_addr[7:0]``         in
  ``tbl_wdata[63:0]``       in
  ``tbl_rdata[63:0]``       out  read word, registered, two cycles after tbl_en
  ========================  ===  ================================================

The vector signals are flop outputs. A pass presents pixels 0 to 80, each for
exactly P consecutive cycles with ``vec_valid`` high, in consecutive slots 0 to
P-1, with no gap between pixels.

acc_lane
--------

Parameters ``LANE`` (its number) and ``LANES``.

  ======================  ===  ==================================================
  signal                  dir  meaning
  ======================  ===  ==================================================
  ``vec_*``               in   the pixel vector, as driven by psf_eval, with
                               ``vec_soon``
  ``busy``                out  an accumulation is in the lane's pipeline
  ``solve_start``,        in   the solver's start and its read-out walk; a read
  ``rd_active``                can come in the next cycle
  ``rd_en``               in   pulse: read the sum at ``rd_addr[4:0]``
  ``rd_data[31:0]``       out  that sum, two cycles after rd_en, held until the
                               next read
  ======================  ===  ==================================================

In slot s the lane takes entry e = s x LANES + LANE if e < E(n). Its operands
follow the table of sums in the specification, with ``vec_w`` as W. The
register file is read for an entry only when its sum is not taken from the
hold registers. In a pass of four cycles an entry's sum returns to the adder
through ``hold_1`` before anything reads it, so the register file is written
only with the last sum of each entry in the pass, the one that the read-out
takes. A sum is written whenever the next add of its entry is not waiting in
the multiplier, or is the first of a new pass.

solver
------

Parameter ``LANES``.

  ==========================  ===  ============================================
  signal                      dir  meaning
  ==========================  ===  ============================================
  ``solve_soon``              in   ``start`` can come in the next cycle
  ``start``                   in   pulse: read out the sums and solve
  ``ll_only``                 in   with start: read out only the corner entry
  ``m[1:0]``                  in   number of emitters
  ``par_in[9:0][31:0]``       in   parameters before the update
  ``cfg_floor[31:0]``,        in   the window's settings
  ``cfg_bg_min[31:0]``,
  ``cfg_tol[31:0]``
  ``busy``                    out
  ``finishing``               out  high in the cycle before ``done``
  ``done``                    out  pulse: results valid until the next start
  ``par_out[9:0][31:0]``      out  updated and clamped parameters
  ``ll[31:0]``                out  the corner entry (LL of the pass)
  ``fail``                    out  non-positive or NaN pivot
  ``dropped``                 out  an intensity fell below the floor
  ``converged``               out  every x and y step within tolerance
  ``lane_rd_active``          out  the read-out walks the sums
  ``lane_rd_en``              out  ``[LANES-1:0]``, read-out of the lanes
  ``lane_rd_addr``            out  ``[LANES-1:0][4:0]``, one address a lane
  ``lane_rd_data``            in   ``[LANES-1:0][31:0]``
  ==========================  ===  ============================================

``start`` may be raised only while ``busy`` is low. The divide and square-root
unit cannot be abandoned, so a start during a root operation gives wrong
results, and a start three cycles after the previous one ends the new solve a
cycle early. fit_seq starts a solve only after ``done``. The unit testbench
``solver_sequences`` restarts the solver after its last lane read, where a
restart is safe.

fit_seq
-------

  ===========================  ===  ===========================================
  signal                       dir  meaning
  ===========================  ===  ===========================================
  ``win_*``                    in   from win_buf, ``win_held`` among them;
                                    ``win_release`` out
  ``cfg_hold``                 in   live hold bit
  ``cfg_limit[2:0][7:0]``      in   live iteration limits (element 0: one
                                    emitter)
  ``cfg_max_em[1:0]``          in
  ``cfg_tol``,                 in   live settings, binary32
  ``cfg_threshold``,
  ``cfg_floor``,
  ``cfg_bg_min``,
  ``cfg_gain``
  ``engine_idle``              out  hold is set and no fit is running
  ``pass_*``, ``par``          out  to psf_eval; ``pass_done``,
                                    ``pass_fault``, ``res_max``,
                                    ``res_max_idx`` in
  ``pass_soon``                out  state CLAMP, TAKE or PLACE, the only states
                                    before a pass starts
  ``lanes_busy``               in   OR of the lanes' busy
  ``solve_soon``               out  the pass has ended in state PASS or FINAL,
                                    the cycle before ``solve_start`` at the latest
  ``solve_start``,             out  to the solver, with ``m``, ``par_in`` and
  ``solve_ll_only``                 the window's floor, background minimum and
                                    tolerance
  ``solve_finish``             in   the solver's ``finishing``
  ``solve_done``,              in   from the solver
  ``par_out``, ``ll``,
  ``fail``, ``dropped``,
  ``converged``
  ``result_soon``              out  state FINISH, the cycle before ``res_valid``
                                    rises
  ``res_valid``                out  a result record is offered
  ``res_ready``                in   res_out takes it in this cycle
  ``res_tag[31:0]``,           out  the record
  ``res_status[7:0]``,
  ``res_count[1:0]``,
  ``res_iter[7:0]``,
  ``res_bg[31:0]``,
  ``res_ll[31:0]``,
  ``res_x[2:0][31:0]``,
  ``res_y[2:0][31:0]``,
  ``res_i[2:0][31:0]``
  ===========================  ===  ===========================================

A pass is over when ``pass_done`` has been seen and ``lanes_busy`` is low.
The sequencer releases the bank when it hands the result to res_out.

``res_status`` is the register ``status_q``, loaded in state FINISH through
its own gate (``u_cg_status``). Bit 7 is the edge flag. It is set when the
code is 0 and the x or y of a kept emitter (``kept_par``, slots below
``kept_m``) is 0x00000000 or 0x41000000. The six compares, their mask and the
OR lie between existing registers. Release 1.2 loads a constant zero there.

The state, the counters, the outcome registers and the sequencer's own
multiplier and adder run on ``step_clk``, a fine gate below the unit clock.
Its enable ``step_on`` is a flop on ``clk`` loaded from the next state, so the
gate is shut in the cycles of PASS, FINAL, SOLVE and MEASURE in which the
state cannot change. It opens once ``pass_done`` has been seen and stays
open until the lanes are idle. ``solve_done`` comes without notice, so the
solver's ``finishing``, a cycle earlier, opens the gate for it.
``pass_seen``, ``solve_soon`` and the residual capture stay on the unit clock.

res_out
-------

Takes the record in a cycle with ``res_valid`` and ``res_ready`` high and
sends its beats on ``m_axis_*`` from flops. ``result_soon`` from fit_seq
wakes its clock a cycle ahead of ``res_valid``. ``m_axis_tready`` reaches only
flop enables (a two-entry skid buffer). After reset it sends the reset notice
before any result.

ring_node and cfg_regs
----------------------

``ring_node`` (``ring_clk`` domain, reset from the ring synchronizer) handles
frames. For a frame addressed to it, it issues a request to ``cfg_regs``:

  ===================  ===  ===================================================
  signal               dir  meaning (ring_clk domain)
  ===================  ===  ===================================================
  ``rq_valid``         out  pulse: a request, with the fields below
  ``rq_write``         out
  ``rq_addr[15:0]``    out
  ``rq_wdata[63:0]``   out
  ``rq_busy``          in   a handshake is pending; a new request is refused
  ``rs_valid``         in   pulse: the core answered
  ``rs_ok``            in   with rs_valid: taken
  ``rs_rdata[63:0]``   in   with rs_valid: read data
  ===================  ===  ===================================================

``cfg_regs`` holds the request in ring-domain flops, passes it by the
four-phase handshake, performs it in the core domain, and drives the live
settings (``cfg_*``), the table port of psf_eval (``tbl_*``) and reads
``engine_idle`` and ``win_held``. It has both clocks and both synchronized
resets.
