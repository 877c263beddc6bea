r014: power recovery, one layout for each step
==============================================

Each change of the power recovery is a commit of its own, and each commit was
built from synthesis to GDS in a worktree of its own with ``make final
THREADS=4`` and measured with ``scripts/power_ratio.py`` on the routed
netlist and its slow-corner parasitics at TT, as in r010. The steps are
cumulative, and the first is the clock-tree stage's fix (6845f7b, below)
together with the write skip.

Results
-------

Figures in mW at full load on the workload, setup at SS and hold at FF from
the flow's final report.

  ================  ========  ========  ========  =========  ========  ========
  group             1.0       a0130b2   05f8ba1   b97147e    34af5b9   d9560a9
                    (r013)    write     factor    pixel      step      tree
                              skip      gate      isolation  gate      buffers
  ================  ========  ========  ========  =========  ========  ========
  tree above gates  0.242     0.217     0.291     0.399      0.297     0.242
  clock gates       0.228     0.232     0.192     0.190      0.188     0.146
  gated buffers     2.098     2.103     2.045     2.181      1.884     1.616
  registers         4.309     4.341     4.152     4.141      4.044     4.073
  logic             5.454     5.423     5.386     4.907      4.900     4.906
  standard cells    12.329    12.313    12.065    11.816     11.311    10.981
  SRAMs             13.935    10.972    10.972    10.972     10.972    10.972
  idle ratio        5.24%     5.21%     5.63%     6.81%      6.13%     5.78%
  quarter ratio     29.20%    29.22%    29.51%    30.35%     29.88%    29.63%
  setup, SS         +37.3 ps  +52.3 ps  +38.7 ps  +32.7 ps   +29.9 ps  +22.6 ps
  hold, FF          +9.5 ps   +9.4 ps   +10.0 ps  +9.8 ps    +9.8 ps   +9.1 ps
  routed cells      89,813    89,908    90,617    91,464     91,303    90,576
  ================  ========  ========  ========  =========  ========  ========

Standard cells end 1.35 mW (10.9%) below release 1.0 and the SRAMs 2.96 mW
(21.3%) below, both past the 10% and 20% asked for. The last layout is that
of the release candidate: the same commit's layout at 8 threads had the same
DEF, byte for byte.

Every layout rebuilds its clock tree, and the groups that the tree feeds
moved by up to 0.5 mW between steps that did not touch them: the evaluator
read 3.27 mW at b97147e and 2.91 mW at 34af5b9, whose change is in the
sequencer. A step's gain is therefore read from the group it acts on. The
write skip cut the register files from 13.94 to 10.97 mW and left the
standard cells as they were. The factor gate took 0.19 mW off the registers.
Turning the pixel path's isolation off took 0.48 mW off the logic. The step
gate took 0.028 mW off the sequencer itself (0.098 to 0.070 mW). The small
tree buffers took 0.27 mW off the gated buffers and 0.04 mW off the clock
gates. They also raised the clock's insertion delay in the clock-tree stage's
report from 170 to 470 ps to 214 to 575 ps, and setup slack fell by 7.3 ps.

The clock-tree stage's fault
----------------------------

The first layouts with the pixel path's isolation off (d7e0f8d, its
successors and a trial with the tree buffers) failed the gate-level workload
at their first result::

    BENCH FAIL result stream at 36942.4 ns: calib g0 w0 tag 00020000: beat 1 is 0468c159841262c90, expected 0468c5da341280e3d

The RTL passed, the placed netlist passed the same run and was proved equal
to the RTL, and the stitched netlist passed, while the clock-tree stage's
netlist failed. The divider's first square root after reset differed. The
stitched netlist was proved against the clock-tree netlist with their scan
inputs tied low. The proof ended inconclusive, with the registers of
``u_solver/u_divsqrt/root`` differing when paired by name, and named the
buffer ``load_slew4045`` on net ``net3882`` as the one change that mends all
(``tools/logs/r014_equivalence.txt``).

The placement's repair had put ``load_slew4045`` on the last flop of chain 7,
where it fed both the scan output and the divider's logic. The chain
reordering walked back from the port through every buffer and rewired the
last one, so the divider's input moved to the new last flop. The walk now
stops at a net with other loads (6845f7b), and every layout above passed the
gate-level runs. ``make equivalence-layout`` proves the final netlist against
the placed one and is part of ``make signoff``. On the faulty pair it ended
inconclusive as above, and on its bad input, a repair buffer fed from another
flop, it fails naming that buffer.

The clock-gate module
---------------------

Before the power changes, the eight coarse gates became one module,
``unit_gate`` (12b93ce). ``make equivalence-reference`` synthesized release
1.0's RTL with the same script, proved that netlist against its own RTL, and
then proved it against the netlist of the new RTL in the settled mode. It was
run at f3818f4, whose RTL equals 12b93ce's, took 1 minute 50 seconds, and
both stages ended equivalent, with a certificate that the checker accepted
(``tools/logs/r014_equivalence.txt``). A first form of the
check, which took release 1.0's RTL reference as the golden design for the
new netlist directly, ended inconclusive after 13 minutes with no relation
between the registers found, and was replaced by the two stages.

Earlier runs
------------

Two layouts with the first form of the write skip, whose enable came from an
address compare (PW-3), gave 12.265 mW and, with the factor gate, 12.145 mW,
and a layout of d7e0f8d's RTL with the fix gave 11.359 mW. Their RTL differs
from the steps above only in the skip's flop, and for the last also in the
reciprocal unit's isolation, which shows the spread of one layout against
another.

Not checked here
----------------

The sign-off was not run on these layouts. The steps' idle and quarter ratios
move with the clock tree too.
