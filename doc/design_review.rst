Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below is a
case that failed on the plan as first written, the change that was made, and
the bench run or check that covers it. A second set of cases (R2-1 to R2-6)
came from a later reading of the plan and the requirements. The coarse clock
gates per unit changed the clock structure after RTL freeze, and their plan was
reviewed in the same way (CG-1 to CG-5). The power changes of release 1.1
were reviewed from a written plan of them in the same way (PW-1 to PW-6), and
so was the plan of the 1,000 MHz grade of release 1.2 (SG-1 to SG-5). The
edge flag ECO of release 1.3 was reviewed from its written plan as well (EC-1
to EC-5), and so were the spare-cell layout of release 1.4 (SP-1 to SP-5)
and the metal-only ECO of release 1.5 (MO-1 to MO-4). One case (LK-1) came
from measuring the power ratios at the requirements' corner after release
1.4, and the leakage stage of release 1.6 answers it.

Bench runs are those of ``tb/fennel_lfe_tb.sv``, selected by ``+test=NAME``.
For the EC rows they were those of release 1.3's patched copy, whose patches
now stand in the sources, and for the MO rows those of release 1.5's patched
copy under ``build/fennel_lfe_metal/source``. MO-1's pre-route proof
passes (``make metal-proof``, with release 1.4's stages and the change as
hints). Its two bad inputs in ``tests/checks/metal_proof.sh``, the map's phase
inverted and the read path's inverter left out, each fail the step: the
checker ended without an answer on both (exit 2) and named no difference,
where the correct netlist was proved equal in about a minute. The MO rows'
proof and cases need release 1.4's layout, which the flow builds up to
commit 217bf72.

  =====  ==============================================  ========  ===============================================  ================================
  id     failing case                                    severity  fix                                              covered by
  =====  ==============================================  ========  ===============================================  ================================
  DR-1   A frame for node 2 reaches later nodes with     high      Every node decrements every frame; only a frame  bench ``ring_reset``,
         count 0 and is taken again; a refusal by node             arriving with count 0 is acted on, and it        ``config``: frames for later
         2 is acknowledged by node 3                               leaves with count -1, so no later node acts      nodes, used frames, refusals
  DR-2   A ring reset during a table write clears the    high      Resets clear only request, acknowledge and       bench ``crossing``: both resets
         held address and data while the core's                    state flops; each side copies the held data in   swept over every phase of a
         synchronized request is still high                        the first cycle it sees the request              write and a read
  DR-3   Table or settings changed between passes of     high      Settings are shadowed at each window's start;    bench ``config``
         one window                                                table access only while held idle by the hold
                                                                   bit, otherwise refused
  DR-4   A core reset in mid-window or mid-result        high      Length errors up to the next ``tlast``; the      bench ``core_reset``,
         leaves both streams out of frame                          reset notice closes a cut result                 ``malformed``
  DR-5   An intensity clamped to zero makes the normal   high      An emitter below the floor is dropped; a trial   bench ``numeric``
         matrix singular; no starting values                       that drops is rejected; starting values come
                                                                   from the window sums
  DR-6   The solver rows of the cycle budget need a      high      Right-looking Cholesky with one square root and  bench ``workload``: iteration
         method and divider speed the plan lacked                  one reciprocal per pivot; radix-4 unit of at     cycles held to 700 and 2,400 by
                                                                   most 16 cycles                                   the sign-off goals
  DR-7   Rotated lane register files lose their supply   medium    Register files stay R0 or MY with pins facing    floorplan check in CI; sign-off
         connection and crowd the south edge                       east or west                                     ``macros`` and ``grid``
  R2-1   The likelihood test judged the parameters from  high      One pass without a solve after the last update   bench ``workload``, ``numeric``
         before the last update, not those reported                gives LL and the largest residual of the         against the model
                                                                   reported parameters
  R2-2   Starting values bypassed the clamps, so mu      high      Background minimum and floor apply to every      bench ``numeric`` (all-zero
         could be zero and a NaN pivot pass the test               starting value; a pivot that is not greater      window, singular pivot)
                                                                   than zero, NaN included, fails the fit
  R2-3   A ring reset in mid-frame misaligned this and   high      A frame is exactly 12 valid bytes followed by a  bench ``ring_reset``
         later nodes                                               low cycle; other runs are discarded; after
                                                                   reset the node waits for valid to go low
  R2-4   The reset notice could complete a cut result    medium    The notice is all ones, which no result beat     bench ``core_reset``
         that a receiver then accepts                              can be; a packet ending in it is discarded
  R2-5   After a core reset the engine fitted windows    high      The hold bit resets to 1                         bench ``core_reset``
         with default settings and a half-written table
  R2-6   The rest of a window cut by reset was answered  medium    Length errors before the first correct window    bench ``core_reset``
         with pixel data as its tag                                after a reset carry status 9 and a zero tag
  CG-1   A core reset of one cycle while the result      medium    The feed flop stays on the free clock beside     not run: rst_n must be low for
         port idles after a result leaves the feed                 the notice flop                                  four cycles (integration notes),
         flop at 0 under a closed gate, and the reset                                                               so the case lies outside the
         notice carries the last result beat                                                                        interface; shown on a copy
  CG-2   A fit that fails at its first pivot closes      high      The solver's gate stays open while the lane      bench ``numeric``: SRAMs quiet
         the solver's gate while its lane read-out                 read-out is busy                                 after the ``pivot`` case; gate
         runs, so a register file is read every cycle                                                               monitor, ``numeric`` run
         until the next solve
  CG-3   The clock tree hangs all clock pins of a        high      One gate for both ports of the register file,    sign-off ``gatesim`` (bench on
         macro on one buffer, so separate read and                 enabled by read or write                         the routed netlist), ``equiv``
         write gates would clock the read port only
         in write cycles
  CG-4   The plan gave no power estimate                 low       Idle and quarter-load power measured on the      ``scripts/power_ratio.py`` on
                                                                   routed netlist                                   the routed netlist
  CG-5   The gate monitor sees only an enable without    low       The three checks above; the monitor runs on the  ``tests/checks/gate_monitor.sh``
         a clock edge, not a stale flop, a gate held               RTL only, over every bench run                   over every bench run
         open or a layout fault
  PW-1   The routed netlist with the pixel path's        high      The clock-tree stage's chain reordering rewires  ``make equivalence-layout``
         isolation off computed a wrong first square               only the port's own path and removes a link      (final against placed netlist,
         root: the chain reordering had moved a repair             buffer only while nothing else hangs on it       in ``make signoff``), bad input
         buffer that also fed the divider's logic to                                                                ``layout_buffer_rewired``;
         another flop                                                                                               sign-off ``gatesim``
  PW-2   Smaller buffers for the trees under the gates   medium    Kept: the main tree's insertion delay rose,      sign-off ``slack``; ``make
         change the whole clock tree, so the insertion             and the shipped views carry the new latency      views`` and its check of the
         delay and the views change                                                                                 views
  PW-3   After the write skip, the register file's       low       The skip is a flop loaded a cycle ahead from     unit bench ``acc_lane``; SRAM
         write enable came from an address compare,                the stage before                                 activity count (same stores a
         not from a flop                                                                                            window)
  PW-4   The sequencer's step gate was enabled by an     low       The solver's ``finishing``, a cycle ahead of     unit bench ``fit_seq`` (fails
         OR of ``step_on`` and the solver's ``done``               ``done``, loads ``step_on``, the gate's only     without it); gate monitor, bad
                                                                   enable                                           input ``gate_step_enable_late``
  PW-5   The write skip's ``~mul_first_2`` term can      low       Kept as a guard; a mutant that drops it is       none can be: a solve and a
         never act, because a solve lies between                   equivalent                                       read-out lie between passes
         passes
  PW-6   A comment on the step gate said it stays shut   low       Comment corrected                                reading
         while the lanes drain
  SG-1   One design file for both grades: the bench      high      A design file for each grade (``design.json``,   sign-off ``bench`` and ``power``
         runs at the first clock's period and the                  ``design_1000.json``), each named by its own     of each configuration in
         power workload's period is held to the SDC's,             configuration; the SDC takes the period from a   ``make signoff``
         so one file cannot serve two periods                      mode variable
  SG-2   No way to release if 1,000 MHz is missed        medium    The 900 MHz grade is released alone, the other   not needed: both grades signed
                                                                   marked not signed off with its misses in         off in ``make signoff``
                                                                   ``signoff/pending``
  SG-3   The floorplan check leaves about 300 um2 of     medium    The layout is synthesized at 1,000 MHz and held  floorplan check, not widened
         synthesized area for the faster grade                     to the same check; SLVT swaps keep the
                                                                   footprint
  SG-4   A power bound in mW lets energy grow with       medium    Standard-cell energy over the workload's window  ``power_ratio.py
         cycles                                                    bounded at 1,948 nJ (10% above 1.1's 1,771 nJ)   --max-energy-nj`` for each grade
                                                                   at either clock                                  in ``make signoff``
  SG-5   The time needed was overstated for most         low       Endpoints below +111 ps counted by class on      run r019
         endpoints and misplaced for the worst                     1.1's routed database before any change
  EC-1   The ECO's bench and own checks read the         high      The ECO bench reads the patched cases named by   the ``workload``, ``idle`` and
         released cases. Workload result tag 0x0001000d            ``+cases=``. Every own check takes the layout    ``quarter`` runs of the ECO
         (status 0x40, one emitter) reports x = 8.0 and            folder, design file, bench top and case folder   configurations' ``bench`` and
         y = +0, so the ECO netlist sends status 0xC0,             as inputs. The RTL patch is kept apart from the  ``power`` checks, and the own
         but the bench's case store reads                          test patches                                     checks in ``make signoff`` on
         ``tests/cases`` from the root, and the power,                                                              the ECO layout
         SRAM activity, gate monitor and four-state
         scripts run from the root with the released
         bench top. The workload run fails, and so do
         both power ratios and the energy bound at both
         clocks. Given the copy's bench top, the gate
         monitor compiles its monitor, never binds it
         and passes with nothing checked. The locked
         cases hold 33 results on the clamp (workload,
         quarter, numeric)
  EC-2   The ECO's name and folder collide with the      high      The ECO has a target (``make eco-layout``) and   the ``frozen`` check of both ECO
         base flow's hold repair. ``make eco`` and                 a folder (``build/fennel_lfe_eco/``) of its own  configurations and the hash
         ``build/fennel_lfe/eco/`` belong to the                   and starts from                                  comparison in ``make signoff``
         shift-mode hold repair, whose database feeds              ``build/fennel_lfe/final/final.odb``. The
         ``final``. A functional ECO written there                 base's final DEF and netlist are shown equal to
         reruns ``final`` on the ECO layout, so the                release 1.2's by sha256
         frozen table compares the ECO layout with
         itself, and the views and own checks read the
         wrong layout. Starting from
         ``route/route.odb`` instead loses the hold
         repair's cells
  EC-3   The lock does not reach the bench and cases     medium    The bench patch changes only the check of        the list of hunks in the ECO's
         that sign off release 1.3. It compares the                status bit 7. The changed and new case files     run record, and the patched
         released ``rtl/``, ``tb/`` and                            are committed inside the test patch and not      bench's runs in CI
         ``tests/cases/``, which the ECO leaves alone,             regenerated at build. The ECO's run record
         while release 1.3 is signed off by a patched              lists each hunk. Once released, the patches
         bench and patched cases under ``build/``. A               join the lock for later changes
         bench hunk that also dropped the checks of the
         zero fields would pass, and cases regenerated
         on another machine can differ, because the
         model's random generator is not promised to
         repeat across library versions
  EC-4   The ECO's own goals are not locked. A full      medium    None to the lock. The locked limits of the ECO   the ``goals`` and ``frozen``
         reroute after a router stop on a pin without              configurations are the grade's limits. The       checks of both ECO
         an access point touches about 98,650 nets,                ECO's own goals (``cells_moved``,                configurations
         against a goal derived from a cone of a few               ``cells_added``, ``nets_rerouted``) follow from
         hundred cells, and raising the goal in the                the resynthesized cone, so they stand in the
         project's configuration is a one-line edit                ECO configurations with their derivation in
         that the lock never sees                                  :doc:`spec`, and a change of one gives its
                                                                   reason in its commit and run record
  EC-5   CI runs no coverage or mutants on the only RTL  low       CI's coverage and mutants move to                CI's coverage and mutants groups
         that can change. Its coverage and mutants run             ``fennel_lfe_eco.toml``. The flag's compare and  on the ECO configuration, and
         on the 900 MHz base configuration, whose RTL              its mask each get a planted fault that the       the ``faults`` check of both ECO
         and bench are locked, so a mutant that drops              bench catches (the sign-off's ``faults``         configurations
         the ``kept_m`` mask, letting a stale 8.0 in an            check). With the cases committed, CI needs no
         unused slot raise the flag, is never tried                new package
         before ``make signoff``
  SP-1   Spare flops outside the chains fail the scan    high      The spares are inserted at placement, before     the scan shift through the eight
         checks. Some 130 spare scan flops left out of             the stitch, and are stitched and balanced into   chains and the floorplan check's
         the chains break the stitch's count, the scan             the eight chains with every other scan flop.     "scan flops in a chain" on the
         shift and the floorplan check's "scan flops in            The ring groups' flops join chain 7's            routed layout
         a chain" item, and a spare flop that a later              ring-domain segment
         change takes into use is unscanned
  SP-2   The spares are not sized for any stated         high      The change to absorb is stated: 40 gates and 4   ``scripts/check_spares.py`` for
         change. The edge flag took 74 cells, 49 of                flops inside any one unit, 150 gates over the    each unit and the block, and its
         them four- and five-input ANDs. Mapped onto               block. The kinds include the wide ANDs and the   bad inputs in
         two-input kinds it needs about 170 gates, and             AND-ORs that synthesis uses most, and the check  ``tests/checks/run.sh``: one
         one cell a kind a group gives only a handful              counts the spares of each kind within 15 um of   ring group removed, and every
         near the unit                                             each unit's placed region                        group near ``cfg_regs`` removed
  SP-3   A spare flop behind a gated branch of its own   high      Spare flops are ungated sinks of ``clk`` or      the sign-off's hold slack at FF
         cannot close hold in metal. It shares only the            ``ring_clk``, clustered with the functional      on the new layout, the idle
         upper tree with its neighbours, and a                     sinks beside them. Each group holds two delay    ratio at both clocks, and the
         metal-only change adds no hold cell                       cells and a second buffer. The ungated flops'    spare check's clock trace of
                                                                   clock power is given against the idle budget     every spare flop
  SP-4   Folding the patches drops the flag's fault      medium    Both planted faults move into both base          the ``faults`` check of both
         tests and breaks the lock. The ECO                        configurations, planted in the copy's            base configurations and the
         configurations that held the faults leave main            ``rtl/fit_seq.sv``. The ECO configurations'      ``lock`` check in CI
         while their limits stay locked, and the                   limits leave the lock with them, and the
         released bench's check still expects 33                   released bench's check leaves with ``eco/``
         failures
  SP-5   No spare flop serves the ring clock domain. A   medium    Two groups beside the ring-domain flops carry    the spare check's bound of 4
         fix to the ring node would use a ``clk``                  their flops on ``ring_clk``, stitched into       ring-domain flops for
         spare, an unlisted crossing, or move a flop to            chain 7's ring-domain segment ahead of its       ``u_ring_node``, its bad input
         ``ring_clk`` into a core chain without a                  lockup latch                                     with a ring group removed, and
         lockup latch                                                                                               the scan shift through chain 7
  MO-1   The equivalence can't pair a flop built from a  high      The mapping writes a register map (spare, RTL    ``make metal-proof`` before the
         spare. The spare keeps its release 1.4 name               register, phase). The mapped netlist, each       route, the sign-off's ``equiv``
         and gives only QN, the resynthesized RTL names            spare flop renamed after its register as the     and ``rtl`` on the ECO'd layout,
         the register after the RTL, and left unpaired             resynthesized patched RTL names it, is proved    the own equivalence of the final
         each becomes a free input, so the next state              equal to the patched RTL before any route, and   netlist with the map, and the
         of ``core_rdata_q[2]`` differs on a correct               the final netlist again by the own check         proof seen to fail in
         ECO                                                                                                        ``tests/checks/metal_proof.sh``
                                                                                                                    with the map's phase inverted
  MO-2   A header stalled with the skid register full    high      The header is marked from the beat count and     bench ``edge_seen``: headers
         is not marked. The count runs one or two beats            the skid register together: a count of 1 with    stalled one and several cycles,
         ahead of the output register, so a mark from a            it empty, or 2 with it full                      also with the skid register
         count of 1 never fires and one from 2 alone                                                                full, and the planted fault
         fires on beat 1, whose bit 39 is LL bit 7                                                                  ``edge_header_without_skid`` in
                                                                                                                    both metal configurations
  MO-3   The set path makes a spare flop a capture       medium    The take is read from ``res_out``'s registered   the sign-off's port budgets and
         register of ``m_axis_tready``, a port register            state: ``edge_offered`` holds an edge header in  slack on the ECO'd layout at
         on x1 spares behind a clock branch that metal             the output register, and ``edge_seen`` is set    both grades, and the bench's
         cannot change                                             once it was offered and is no longer.            stalled-header cases
                                                                   ``m_axis_tready`` reaches no new register
  MO-4   An event held in a new flop survives a core     medium    Both new registers take the synchronized core    bench ``edge_seen``: a one-cycle
         reset. A spare flop has no reset pin, so a                reset in their D logic, and the interface lists  core reset with an edge header
         header taken at the reset's edge sets the bit             the meeting: a header taken at the edge where    taken at its last moving edge
         again after a one-cycle reset                             the reset acts does not set the bit
  LK-1   The power ratios were judged at TT, while the   high      The ratios are judged at SS. After the route,    ``power_ratio.py`` at SS in
         requirements give every target at SS, 0.63 V,             the leakage stage moves each cell with setup     ``make signoff``, both grades,
         100 C. There leakage is 8.5 times that at TT,             slack one threshold up (SLVT to LVT, LVT to      its full-rate bad input at SS
         and release 1.4 idles at 21.73% of full load              RVT), keeping 20 ps of setup at 1,000 MHz and
         at 900 MHz (20.31% at 1,000 MHz)                          3 ps of hold at FF
  =====  ==============================================  ========  ===============================================  ================================
