r017: hand-off views of release 1.1
===================================

``make views THREADS=4`` was run in the clean checkout of r015, brought to
dc8842b, whose later commits change only documents and run records, on the
routed database of r015. It took 1 minute 36 seconds and ended::

    FIGURE views_slow port slack, views less block: -4.5 to +4.2 ps over 334 checks
    PASS views slow: 170 ports timed in the top as in the block
    FIGURE views_typical port slack, views less block: -4.6 to +3.5 ps over 334 checks
    PASS views typical: 170 ports timed in the top as in the block
    FIGURE views_fast port slack, views less block: -3.4 to +2.5 ps over 334 checks
    PASS views fast: 170 ports timed in the top as in the block

and every shipped SDC stood alone. The worst slack of each group, block
against top, in ps:

================ =============== =============== =============== =============== =============== ===============
ports            setup, slow     setup, typical  setup, fast     hold, slow      hold, typical   hold, fast
================ =============== =============== =============== =============== =============== ===============
stream inputs    184.8 / 181.2   325.4 / 321.9   399.5 / 397.1   72.9 / 71.4     48.4 / 46.8     32.6 / 30.9
stream outputs   323.2 / 320.0   413.5 / 410.8   462.8 / 460.0   28.7 / 30.6     19.8 / 21.8     13.6 / 15.6
ring inputs      4730.0 / 4732.2 4804.2 / 4806.7 4844.3 / 4846.6 53.1 / 53.6     35.3 / 35.4     20.4 / 20.6
ring outputs     4664.7 / 4662.0 4762.1 / 4758.9 4813.1 / 4810.3 124.9 / 127.0   91.2 / 93.9     68.7 / 71.1
scan inputs      688.7 / 690.9   781.2 / 783.3   830.8 / 832.9   63.9 / 61.5     44.8 / 42.4     34.3 / 31.9
scan outputs     733.6 / 731.2   811.8 / 809.3   854.2 / 851.5   50.9 / 53.0     36.2 / 38.3     25.9 / 28.1
================ =============== =============== =============== =============== =============== ===============

The clock now arrives later at the registers (r015), which moves every port
figure against release 1.0 (r011): the stream inputs' setup at the slow
corner fell from 259.4 to 184.8 ps and the stream outputs' hold from 62.5 to
28.7 ps, all still positive. The sign-off reads ``s_axis_tready`` at +385.1
ps at SS against the block's +323.2 ps, 62 ps better, for the reason given in
the integration notes. The views follow the block's reading.

The views were not committed. The check's six bad inputs of r011 were not
run again in this run; they were scripted and run in r018.
