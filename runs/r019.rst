r019: release 1.1 read at 1,000 MHz, and the layout built for it
==================================================================

Release 1.1 was rebuilt from 6e555f5 in a fresh clone (``make final``, 3 min
42 s). Its routed DEF and netlist came out byte for byte those of r015
(sha256 b1fdb218... and ce1aeb3e...), so the release still builds from its
commit.

Endpoints of 1.1 at 1.000 ns
----------------------------

The routed database of 1.1 was timed with its extracted parasitics at SS,
with the functional constraints at 1111 ps. An endpoint needs 111 ps more at
1.000 ns, so every register data pin, output port and clock-gate enable with
less than +111 ps of setup slack was counted, by the unit of its register.
Of 37,794 endpoints, 1,061 fall short and none is short at 900 MHz:

  ==========================================  =========  ==================
  class (unit of the endpoint)                endpoints  worst slack, ps
  ==========================================  =========  ==================
  window buffer, brightest-pixel search       24         +21.1
  lane multipliers (four lanes)               127        +31.8
  lane adders (four lanes)                    193        +35.4
  solver divider, ``remainder``               45         +38.2
  pixel path ``u_rt_add``                     34         +40.8
  pixel path multipliers (five)               140        +44.4 to +60.1
  reciprocal and logarithm unit               129        +45.5
  factor stage adders and multipliers         161        +44.6 to +47.0
  fit sequencer adder and multiplier          94         +46.6 to +49.4
  pixel path ``u_mu_add``                     37         +49.1
  solver adder and multiplier                 74         +51.8 to +54.2
  single flops, solver, sequencer, lane 3     3          +65.8 to +101.6
  ==========================================  =========  ==================

The worst path of each class was read with its clock paths. Every one runs
960 to 1,020 ps from the launching clock pin to the data pin, through 28 to
37 cells, of which 0 to 21 are SLVT: the repair at 900 MHz swapped only
where it had to. The window buffer's search (``beat_valid_q`` to
``peak_index_q[4]``) is a chain of AO331/OA331 compare cells over the
pixels of a beat, 16 of its 31 cells already SLVT, and it ends in three hold
cells (66 ps) that another, short path into the same flop needs. In the
lane 3 multiplier's worst path (``low_product_1[12]`` to ``rounded_2[22]``)
the launching flop's clock arrives 58 ps after the capturing flop's (450
against 392 ps), since each stage has a gate and tree of its own under the
unit gate, and the common-path credit gives 45 ps of it back; the window
buffer's search loses 44 ps the same way and gets 18.5 ps back. The adders' work sits mostly in their second stage
(``normalized_2``, ``exponent_2_q``), the multipliers' in the rounding
increment of theirs (``rounded_2``, an AND chain of eight cells).

So the time is there to be found in threshold and size on every class, and
the window buffer's search has the least room, with half its cells SLVT
already.

The layout built at 1,000 MHz
-----------------------------

The constraints were given the period as a variable and the flow was run
from synthesis at 1000 ps with no other change (first attempt). Synthesis
at the faster clock took 54.52% of the core as starting utilization (1.1:
53.91%), inside the floorplan check's point. The placement's repair swapped
what it needed to SLVT and resized. The sign-off's ``slack`` and
``electrical`` groups on the result (both configurations, ``--only``)::

    fennel_lfe_1000  PASS slack 33 of 33   setup_slack_ns=0.024636 hold_slack_ns=0.0098
    fennel_lfe       PASS slack 33 of 33   setup_slack_ns=0.13564  hold_slack_ns=0.0098

The window buffer's search closed with the rest, so no RTL change was made
and the cycle counts stay those of 1.1.

Hold cells
----------

The first layout held 7,519 hold cells against 1.1's 7,241. Each chain of
hold cells was followed to the pins it feeds:

  =====================  ========  =======  ========  ========  ========  ========
  endpoint               1.1       first    lead 3,   lead 3,   lead 5,   lead 5,
                                   layout   margin    margin    margin    margin
                                            10 ps     5 ps      5 ps      10 ps
  =====================  ========  =======  ========  ========  ========  ========
  flop data pin (D)      3,710     3,888    3,686     3,626
  flop scan input (SI)   2,114     2,214    2,175     2,114
  SRAM input pin         1,196     1,343    444       452
  logic only             221       74       99        98
  total                  7,241     7,519    6,404     6,290     7,069     7,365
  flow setup, ps         +22.6     +24.6    +30.9     +32.6     +17.5     +22.5
  =====================  ========  =======  ========  ========  ========  ========

The 1.1 column's setup is at 900 MHz, the others at 1,000 MHz.

The SRAM inputs were the one class with a cause in the tree. A window bank's
write data from ``write_data_q[34]`` was launched at 224 ps (FF, early) and
the bank's clock pin reached at 291 ps (late), 67 ps behind, because the tree
builder had balanced the macro's own clock gate like a register gate; with
the Liberty's 50 ps hold and its 10% derate that took four cells on each
such pin. The input paths of the macros have 363 ps or more of setup slack
at 1,000 MHz, so the clock-tree stage now hangs each macro's gate three
buffers higher in its tree (``SRAM_GATE_LEAD``). Five buffers higher gave
more hold cells and less setup, so three stays.

At the flops the hold cells do not come from tree skew. Sampled over 547
data-pin chains, the capturing clock arrives a median 7 ps after the
launching one (FF, early arrivals), and at the scan inputs the chains already
link flops of one leaf (median 0.1 ps). Their need comes from the 5% derates
on trees of 220 to 260 ps at FF with little common path between gated
branches (``u_fit_seq/kept_ll[30]`` to ``u_res_out/ll_q[30]``: launch 219 ps
early, capture 258 ps late, 5 ps of credit) and from the repair's margin.
The margin before routing went from 10 to 5 ps, since the ECO stage mends
any routed miss on extracted wires with its own 3 ps; that took 114 more
cells away. A shallower tree under the gates would take most of the rest,
but 1.1 chose the small tree buffers for power, so it was not changed.

The layout with the gate lead of three and the 5 ps margin is the one that
``make signoff`` builds.

Not run here
------------

The columns for five buffers of lead were counted in total only. The power
figures of these layouts are in the sign-off record of release 1.2.
