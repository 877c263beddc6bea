r010: coarse clock gates, and make signoff passes with every own check
======================================================================

The RTL changed for three reasons after r008. The r008 power report put
1.40 mW of the 2.31 mW at idle in the clock tree above the 395 fine clock
gates, which ran at the full rate in every mode, so each unit now has a
coarse gate ahead of its fine gates, enabled from a flop one cycle ahead,
and each SRAM's clock pin sits behind a gate that opens only for a read or a
write (ed2eb99). The review of the crossing found an inverter between
``req_q`` and the first stage of its synchronizer, which ``sync_handshake``
removes (0395008), and the lint report's four array over-reads were closed
(7958ee1). The flow took the frozen outline, the shift clocks as one
synchronous pair, the register files' own grid and the sign-off's extraction
(r009). The bench gained the mid-traffic resets, the write race, the quiet
stretches after a failed first pivot and the two-emitter figures.

Two checks failed on the merged RTL before this run. The bench's numeric run
found a register file enabled in the quiet cycles after a fit that failed at
its first pivot, and the gate monitor found a register load in the solver's
lane read-out under a stopped clock, in the same run::

    BENCH FAIL numeric at 40723.1 ns: fennel_lfe_tb.dut.gen_lane[0].u_lane.u_rf.u_macro enabled in 4000 cycles after the failed fit of pivot g0 w0 tag 00070000
    FAIL gate monitor: BENCH FAIL gate monitor at 36274.2 ns: register load in fennel_lfe_tb.dut.u_solver.u_readout asserted while its clock is stopped

The solver's coarse gate had closed while the read-out was still draining.
The gate now stays open while the read-out is busy, and both runs pass.

``make signoff SIGNOFF_FLAGS=--record`` ran once in a clean checkout of
b1cad0d and took 65 minutes. Its DEF was byte for byte equal to the working
build's. The sign-off ended::

    PASS  slack        33 of 33 items passed, 400 s
    PASS  drc          3 of 3 items passed, 1661 s
    PASS  gatesim      24 of 24 items passed, 1702 s
    PASS  power        4 of 4 items passed, 1706 s
    PASS  ir           2 of 2 items passed, 1821 s
    PASS  mutants      2 of 2 items passed, 1862 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS fennel_lfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the project's checks that follow it::

    PASS  starting utilization 53.84% against 54%, at most one point off
    PASS gated flop share 99.48% at least 90%
    PASS slvt share 4.04% within 32%
    PASS idle power ratio 5.24% within 15%
    PASS quarter power ratio 29.20% within 40%
    PASS xstate
    PASS gate monitor +test=write_race
    chains: 8, flops: 18434 of 18434, lengths 2304 to 2305
    PASS scan shift

The run wrote its figures to ``runs/signoff.csv``, so the record check was
not applied. An excerpt of the report is ``runs/signoff/r010.txt``.

Power
-----

At idle the coarse gates leave 39 tree nets at the full rate, one of the 413
clk gates open and 66 clk registers ungated. The breakdown of the power
ratio script, at TT on the routed netlist and its parasitics, in mW:

============================= ========== ========== ==========
group                         full load  idle       quarter
============================= ========== ========== ==========
clock tree above the gates    0.2423     0.2423     0.2423
clock gates                   0.2277     0.0101     0.0676
gated clock buffers           2.0980     0.0574     0.5791
registers                     4.3093     0.2150     1.2749
logic                         5.4539     0.1216     1.4369
standard cells                12.3288    0.6463     3.6003
SRAMs, not counted            13.9346    1.0312     4.2577
============================= ========== ========== ==========

The sign-off's power check gives 38.3 mW at full load on the same workload
at TT (55.0 mW in r008): 12.35 mW in standard cells and 25.96 mW in the
SRAMs. The standard cells agree with the script's 12.33 mW within 0.2%, so
the gap between the sign-off's total and the script's full load is the SRAMs,
which the ratio leaves out as the targets ask. The same holds for r008's
55.0 mW against the script's 13.01 mW, though r008's total was not split. The sign-off's SRAM
figure is nearly twice the script's 13.93 mW. Both read the same typical
Liberty, but the sign-off annotates its own activity, and the difference was
not examined. Either SRAM figure is an estimate.

Timing
------

Setup is +37.4 ps (r008 +49.2 ps), on ``u_psf_eval/u_rcp_log/inverse_1[20]``
to ``z_2[6]`` at SS, and hold +9.5 ps (r008 +9.3 ps), on
``u_psf_eval/u_rcp_log/seed_2[2]`` to ``seed_2[1]/SI`` at FF. The flow's final
report gave the same two figures. In shift, the lockup path from
``scan_lockup/Q`` holds +4,971.6 ps at SS and +4,984.0 ps at FF, with setup
+4,858.3 ps and +4,904.2 ps (flow). With hold checked between the two shift
clocks, the ECO first put five hold buffers between ``req_q`` and its
synchronizer. Those first stages take their scan inputs in shift, so their
D pins' hold is no longer checked, and both now connect straight to the
sending flops' outputs in the routed netlist.

========================== ============== ==============
figure                     r008           r010
========================== ============== ==============
setup, all corners         +49.2 ps       +37.4 ps
hold, all corners          +9.3 ps        +9.5 ps
static drop VDD, VSS       2.43%, 2.34%   1.71%, 1.65%
power, sign-off, TT        55.0 mW        38.3 mW
idle power ratio           17.72%         5.24%
quarter-load power ratio   38.55%         29.20%
gated flop share           97.87%         99.48%
SLVT share                 2.60%          4.04%
cells, synthesis           78,707         77,974
cells, routed              90,247         89,813
scan flops                 18,420         18,434
coverage, lines, branches  99.06, 97.48%  99.18, 97.68%
mutants, all, control      29/30, 18/20   29/30, 18/20
bench runs                 14             16
========================== ============== ==============

Not checked here
----------------

The three mutants that survive the bench (7, 90 and 93) are caught by the
unit testbenches only. The power of the SRAMs rests on their typical-only
Liberty. ``tests/checks/run.sh`` was run on the working build's routed
netlist, whose DEF equals this run's, and all 12 bad inputs failed for their
named reasons.
