Lane count
==========

The first synthesis gave 78,707 cells against a planned 50,000, so fewer lanes
would come nearer the plan. The bench's workload run was repeated with the
top's LANES parameter set to 3 in a build copy, on the RTL of commit 12091c5,
with the same cases and no other change. Both runs passed bit for bit.

  =======================================  ========  ========  =====
  figure                                   LANES 4   LANES 3   bound
  =======================================  ========  ========  =====
  iteration, one emitter (cycles)          596       677       700
  iteration, three emitters (cycles)       2,071     2,476     2,400
  sustained window period (cycles)         10,864    12,958
  =======================================  ========  ========  =====

Three lanes miss the three-emitter bound, because the pixel period for ten
parameters grows from 17 to 22 cycles. LANES stays at 4. Five or six lanes
would add cells, so the count above the plan is stated in the README rather
than corrected by the lane count. No synthesis was run with three lanes.
