r018: every own check on its bad inputs, the views' included
============================================================

``make views THREADS=4`` and then ``tests/checks/run.sh
build/fennel_lfe/final/final.v`` were run in the working build at 28e11bb,
whose routed DEF and netlist are byte for byte those of the clean-checkout
sign-off r015 (sha256 b1fdb218... and ce1aeb3e...). The RTL, constraints and
flow are those of 6e555f5. The views were built and passed their checks as
in r017 (slow -4.5 to +4.2 ps, typical -4.6 to +3.5 ps, fast -3.4 to +2.5 ps,
every shipped SDC standing alone), now with the SDC check run through
``make check-sdc``.

``tests/checks/run.sh`` took 15 minutes 55 seconds and exited 0. Each of its
25 cases failed for its named reason: the 17 of r015, and the eight of
``tests/checks/views.sh``, new at 28e11bb, which had been run by hand in
r011 and not again after the integrator's bound went from 30 to 5 ps::

    ok views_no_arcs: failed with exit 1
    ok views_no_lef: failed with exit 1
    ok views_slow_at_fast: failed with exit 1
    ok views_figures_credit: failed with exit 1
    ok views_sdc_no_tlast: failed with exit 1
    ok sdc_no_tlast: failed with exit 2
    ok sdc_misspelt_port: failed with exit 2
    ok sdc_flow_source: failed with exit 2

The reasons read in the log:

  ======================  ==============================================================
  case                    line that failed the check
  ======================  ==============================================================
  views_no_arcs           ``s_axis_tdata[17] setup: unconstrained in the top, 359.2 ps
                          in the block``, and the same for hold (87.1 ps)
  views_no_lef            ``the LEF view ... fennel_lfe.lef is missing or empty``
  views_slow_at_fast      334 faults, such as ``m_axis_tdata[18] setup: 281.8 ps in
                          the top, 252.5 under the block's 534.3``
  views_figures_credit    ``s_axis_tready setup: 320.0 ps in the top, 12.2 under the
                          block's 332.2``
  views_sdc_no_tlast      ``s_axis_tlast: the shipped SDC gives None as max input
                          delay``, and as min
  sdc_no_tlast            ``input s_axis_tlast has no input delay, clock or case
                          analysis``
  sdc_misspelt_port       the plain timer's ``Warning 366: ... port 's_axis_tlst' not
                          found``
  sdc_flow_source         33 faults, the first ``line 44: a Tcl variable``
  ======================  ==============================================================

The case with the credited figures raises s_axis_tready's setup figure by
9 ps, the common-path credit that release 1.0's figures held, and the check
then finds the top 12.2 ps under the block, past its bound of 5 ps.

Not checked here: the sign-off was not run again, since no file that it
reads changed.
