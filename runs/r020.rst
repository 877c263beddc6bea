r020: make signoff of release 1.2, both grades
==============================================

``make signoff SIGNOFF_FLAGS=--record`` was run in a clean clone of 8c2d963
next to the locked limits, with an empty build folder. It built the layout at
1,000 MHz from the RTL to GDS and then ran the sign-off with both
configurations, the layout's own checks once and the grade checks for each
grade. It took 77 minutes and exited 0. The routed DEF and netlist are byte
for byte those of the trial layout of r019 with the gate lead of three and the
5 ps margin (sha256 86e69acb... and 13225519...).

::

    SIGNOFF PASS fennel_lfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fennel_lfe_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS: 0.032758 ns (at least 0), u_psf_eval/u_pixel/u_mu_add/minor_1[2]$_DFF_P_/QN to
        u_psf_eval/u_pixel/u_mu_add/exponent_2_q[7]$_DFF_P_/D                                    (fennel_lfe_1000)
    period/clk: the workload test=workload runs clk at 1 ns, and the mode func signs it off at 1 ns

The excerpts of both reports are ``runs/signoff/r020_fennel_lfe.txt`` and
``runs/signoff/r020_fennel_lfe_1000.txt``, and the run wrote each grade's
figures to ``runs/signoff.csv``.

  ===============================  ===============  ===============  ===============
  figure                           1.1 (r015),      1.2 at 900 MHz   1.2 at 1,000 MHz
                                   900 MHz
  ===============================  ===============  ===============  ===============
  setup slack, worst mode/corner   +22.7 ps         +143.8 ps        +32.8 ps
  hold slack                       +9.1 ps          +8.0 ps          +8.0 ps
  IR drop VDD, VSS                 1.49%, 1.44%     1.49%, 1.44%     1.59%, 1.53%
  sign-off power, total            34.0 mW          34.2 mW          36.5 mW
  standard cells (instance table)  11.00 mW         11.20 mW         12.43 mW
  SRAMs (instance table)           11.00 mW         11.01 mW         12.12 mW
  standard cells, power_ratio.py   10.98 mW         11.19 mW         12.41 mW
  workload energy, standard cells  1,771 nJ         1,805.0 nJ       1,801.8 nJ
  idle ratio                       5.78%            6.58%            6.37%
  quarter ratio                    29.63%           30.12%           29.99%
  SLVT share                       1.55%            6.46%            6.46%
  gated flops                      99.47%           99.47%           99.47%
  starting utilization             53.91%           54.52%           54.52%
  cells synthesized, routed        78,371, 90,576   80,394, 92,193   80,394, 92,193
  hold cells                       7,241            6,290            6,290
  cycles an iteration (1, 2, 3)    596, 1,168,      596, 1,168,      596, 1,168,
                                   2,071            2,071            2,071
  coverage, lines and branches     99.18%, 97.66%   99.18%, 97.66%   99.18%, 97.66%
  mutants, all and control         29/30, 18/20     29/30, 18/20     29/30, 18/20
  ===============================  ===============  ===============  ===============

Every own check passed for both grades. The floorplan check gave 54.52%
starting utilization and every macro, pin and chain rule; the gating check
99.47%, the SLVT check 6.46%; the four-state run, the scan shift through
eight chains of 2,305 flops and the final netlist's equivalence to the placed
one passed once for the layout. For each grade with its design file, the
power check passed its ratios and the energy bound of 1,948 nJ, the gate
monitor passed all twelve bench runs, and the SRAM activity count passed,
with the same reads, writes and clock edges a window as release 1.1 (lane 0's
register file 4,944 reads, 4,956 writes and 5,026 clock edges a window).

The standard cells at 900 MHz take 0.20 mW more than in 1.1. The layout is
synthesized and repaired for 1,000 MHz, with 2,023 more synthesized cells and
5,952 SLVT cells (1.1: about 1,400), and its standard-cell leakage at TT is
0.178 mW. The energy over
the workload stays 1.9% above 1.1's at 900 MHz and 1.7% above at 1,000 MHz.

The sign-off's RTL proof leaves 1,092 of 18,455 registers to its 64 random
runs, as in 1.1.
