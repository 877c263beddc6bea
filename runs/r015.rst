r015: make signoff of release 1.1
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran once in a clean checkout of
6e555f5 and took 41 minutes. Its DEF was byte for byte equal to that of the
last step of r014 and of the working build. The sign-off ended::

    PASS  gatesim      24 of 24 items passed, 1025 s
    PASS  power        4 of 4 items passed, 1143 s
    PASS  mutants      2 of 2 items passed, 1182 s
    PASS  ir           2 of 2 items passed, 1237 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS fennel_lfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the project's checks that follow it::

    PASS  starting utilization 53.91% against 54%, at most one point off
    PASS gated flop share 99.47% at least 90%
    PASS slvt share 1.55% within 32%
    PASS idle power ratio 5.78% within 15%
    PASS quarter power ratio 29.63% within 40%
    PASS xstate
    PASS gate monitor +test=write_race
    chains: 8, flops: 18440 of 18440, lengths 2305 to 2305
    PASS scan shift
    PASS layout equivalence: final.v against place.v
    PASS sram activity

The run wrote its figures to ``runs/signoff.csv``, so the record check was
not applied. An excerpt of the report is ``runs/signoff/r015.txt``.
``tests/checks/run.sh`` was run on the working build's routed netlist, whose
DEF equals this run's, and all 17 bad inputs failed for their named reasons.

Power
-----

The sign-off's power check gives 34.0 mW at full load on the workload at TT
(38.3 mW in r010). Its instance table sums to 21.996 mW: 10.997 mW in
standard cells and 11.000 mW in the eight macros (internal 9.941, switching
0.027, leakage 1.031). The other 12.0 mW are the 1.5 mW a macro that the
sign-off adds for the IR budget (r013).

  ==========================  ==========  ==========  ==========
  macro                       r010        r015        power
                              sign-off    sign-off    ratio,
                                                      r015
  ==========================  ==========  ==========  ==========
  lane 0 register file        3.274 mW    2.482 mW    2.476 mW
  lane 1 register file        3.275 mW    2.485 mW    2.476 mW
  lane 2 register file        3.268 mW    2.478 mW    2.475 mW
  lane 3 register file        3.069 mW    2.476 mW    2.471 mW
  Gaussian table              0.280 mW    0.280 mW    0.278 mW
  fit state                   0.330 mW    0.330 mW    0.328 mW
  window bank 0               0.220 mW    0.220 mW    0.220 mW
  window bank 1               0.249 mW    0.249 mW    0.249 mW
  all eight                   13.964 mW   11.000 mW   10.972 mW
  ==========================  ==========  ==========  ==========

The RTL's counts for release 1.1 are 4,956 writes a window in lanes 0 and 1,
4,841 in lane 2 and 4,835 in lane 3 (6,648 to 6,104 in release 1.0), with the
reads unchanged, and 5,014 to 5,026 clock edges a window in each lane. The
power ratio script's breakdown, in mW:

============================= ========== ========== ==========
group                         full load  idle       quarter
============================= ========== ========== ==========
clock tree above the gates    0.2420     0.2420     0.2420
clock gates                   0.1456     0.0097     0.0467
gated clock buffers           1.6160     0.0703     0.4716
registers                     4.0732     0.2096     1.2109
logic                         4.9060     0.1027     1.2833
standard cells                10.9814    0.6343     3.2540
SRAMs, not counted            10.9722    1.0312     3.5170
============================= ========== ========== ==========

Timing
------

Setup is +22.7 ps (r010 +37.4 ps), on ``u_win_buf/beat_valid_q`` to
``peak_index_q[4]`` at SS, and hold +9.1 ps (r010 +9.5 ps), on
``u_psf_eval/u_pixel/u_rt_add/major_1[1]`` to ``major_1[23]/SI`` at FF. The
flow's final report gave +22.6 ps and +9.1 ps. The trees under the gates
take smaller buffers, so the clock-tree stage's report gives 214 to 575 ps of
insertion delay, against 158 to 426 ps in the rebuild of release 1.0 (r013),
and the sign-off puts the clock's arrival at 428 ps at SS.
``s_axis_tready`` holds +385.1 ps at SS against +455.3 ps in r010. In shift, the lockup path holds +4,902.0 ps at SS
and +4,940.6 ps at FF in the flow.

========================== ============== ==============
figure                     r010           r015
========================== ============== ==============
setup, all corners         +37.4 ps       +22.7 ps
hold, all corners          +9.5 ps        +9.1 ps
static drop VDD, VSS       1.71%, 1.65%   1.49%, 1.44%
power, sign-off, TT        38.3 mW        34.0 mW
standard cells, sign-off   12.35 mW       11.00 mW
SRAMs, sign-off table      13.96 mW       11.00 mW
idle power ratio           5.24%          5.78%
quarter-load power ratio   29.20%         29.63%
gated flop share           99.48%         99.47%
SLVT share                 4.04%          1.55%
cells, synthesis           77,974         78,371
cells, routed              89,813         90,576
scan flops                 18,434         18,440
coverage, lines, branches  99.18, 97.68%  99.18, 97.66%
mutants, all, control      29/30, 18/20   29/30, 18/20
bench runs                 16             16
========================== ============== ==============

Not checked here
----------------

The three mutants that survive the bench (7, 90 and 93) are caught by the
unit testbenches only. The power of the SRAMs rests on their typical-only
Liberty. The sign-off's proof against the RTL leaves 1,088 registers of the
multipliers and the reciprocal and logarithm unit to its random runs.
