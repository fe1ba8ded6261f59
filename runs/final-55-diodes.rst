Layout with diodes alone for antennas
=====================================

This run (``make final`` at commit 9a49e68) repaired antennas with diodes
alone, and once more with the 50% margin after the timing rounds that follow
detailed routing. The clock tree and placement are those of the run with free
port nets, since only the route stage changed.

Floorplan
---------

The die is 1197.84 x 3593.12 um (3:1) with a core of 1167.48 x 3582.24 um
(4.182 mm2). The starting utilization is 54.9% of the 1.319 mm2 placeable
core, the central channel is 207.9 um wide, and the first macro top edge is
1.15 um above a 6.9 um grid line. Each macro's read registers are fenced in a
strip four rows tall above its ``dout1`` pins (at most 17.8 um from the
macro's edge), and the rest of each macro channel is kept free of logic by a
soft blockage. ``make check-floorplan`` passed (placed utilization 60.6%,
rows 3 to 5 at 60.2%).

Results
-------

=========================  ==========  ==========  ==========
figure                     placed      clock tree  routed
=========================  ==========  ==========  ==========
worst setup slack (ss)     -0.221 ns   +0.820 ns   +0.794 ns
total negative slack       -0.221 ns   0           0
worst hold slack (ff)      +0.054 ns   +0.150 ns   +0.166 ns
utilization (plan)         60.6%       62.3%       63.5%
=========================  ==========  ==========  ==========

After routing, with extracted parasitics at each corner:

==============  ==========  ==========  ==========  ==========
scene           clk setup   clk hold    ring setup  ring hold
==============  ==========  ==========  ==========  ==========
func, slow      +0.794 ns   +0.640 ns   +19.011 ns  +0.750 ns
func, fast      +3.502 ns   +0.166 ns   +20.825 ns  +0.184 ns
shift, slow     +13.657 ns  +0.640 ns   +12.980 ns  +0.750 ns
shift, fast     +18.901 ns  +0.166 ns   +18.595 ns  +0.184 ns
==============  ==========  ==========  ==========  ==========

Global routing had no gcell edge short of free tracks. The router ended with
0 violations and the flow's antenna check with 0 net and 0 pin violations,
after 2,164 diodes. The last antenna repair found 25 nets over the rule with
its margin and left none.

The ``clk`` tree has 1,287 buffers in 14 levels, a latency of 4.93 to 5.47 ns
and 532 ps of skew at the registers, which the tree builder accepts against
``-max_skew`` 250 ps because it holds back its routing allowance.

Sign-off
--------

The sign-off groups for slack, electrical rules and antennas gave:

=============================  ==============  ===========
figure                         free port nets  diodes only
=============================  ==============  ===========
sign-off setup slack           +0.525 ns       +0.861 ns
sign-off hold slack            +0.165 ns       +0.162 ns
slew, func at ss               6 over          1 over
antenna                        7 nets over     56 nets over
=============================  ==============  ===========

::

    fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew22588/A 0.7639 ns (at most 0.75)
    fail nets: 56 nets break an antenna rule: _0834_ on met3 at output14802/A (ratio 4677.53, at most 3308.48), net11463 on met3 at u_focus.u_energy2.u_macro/addr0[4] (ratio 2905.13, at most 2773.88) ...

The clock nets' slew misses were gone with the load gates. The antenna
misses rose. The flow's check passed every net, while sign-off's found nets
with a diode still up to 41% over the rule, so the two checks weigh a diode
differently and diodes alone cannot be judged in the flow. Commit c5d1a78 lets the repair use bridges and gates again
and keeps the repair with the margin after the rounds.

Not checked
-----------

DRC, LVS, static IR drop and the other sign-off groups were not run on this
layout. The SRAM read paths rest on the typical-only view with a 10% derate
and are estimates. The clock skew above ``-max_skew`` was left as it is,
because every scene meets timing.
