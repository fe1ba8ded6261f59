Layout runs
===========

Each run below decided something, and each has a record of its own in this
folder. Slacks are the flow's own, at ss for setup and ff for hold, with scan
flops, 5% OCV and the setup uncertainty. Placed figures use placement
parasitics and ideal clocks, routed ones extracted parasitics. Overflow counts
the gcell edges that global routing found short of free tracks, in the check
after placement or in the route stage. Utilization is the plan's (cell area
over the placeable core), at the start and at the last stage reached. Every
run has the same die, 1197.84 x 3593.12 um.

========================  =======  =======  ========  ========  =========  ========  ===  ==========  ===============
run                       commit   reached  WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  core (mm2)  utilization (%)
========================  =======  =======  ========  ========  =========  ========  ===  ==========  ===============
place-open-channels (x2)  1779c96  place    +0.095    0         +0.046     1,762     --   4.182       54.9 / 61.5
route-closed-channels     1779c96  route    +0.484    0         +0.150     0         0    4.182       54.9 / 63.5
route-lower-adjustments   1779c96  route    +0.407    0         +0.133     0         0    4.182       54.9 / 63.5
final-55                  a4f104d  final    +0.484    0         +0.150     0         0    4.182       54.9 / 63.5
place-repeat (x3)         a4f104d  place    -0.427    -1.420    +0.052     0         --   4.182       54.9 / 60.8
========================  =======  =======  ========  ========  =========  ========  ===  ==========  ===============

The closed-channel runs were made from the working tree of 1779c96 with the
channel blockages switched on by a setting, which commit fb09888 then made the
flow's default. place-repeat holds the three placements (one at 8 threads, two
at 4) that gave the same DEF as final-55.
