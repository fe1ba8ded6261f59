Closing layout at 55%
=====================

This is the closing run, ``make final`` at commit c5d1a78 on the current
netlist (54,528 cells), which wrote ``final.odb``, ``final.def``, ``final.v``
and ``final.gds`` in ``build/layout``. Placement and the clock tree are those
of the run with free port nets. The route stage repairs antennas with every
means the repair has, and once more with the 50% margin after the timing
rounds.

.. image:: final-55-closing.png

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
worst setup slack (ss)     -0.221 ns   +0.820 ns   +0.458 ns
total negative slack       -0.221 ns   0           0
worst hold slack (ff)      +0.054 ns   +0.150 ns   +0.167 ns
utilization (plan)         60.6%       62.3%       63.5%
=========================  ==========  ==========  ==========

After routing, with extracted parasitics at each corner:

==============  ==========  ==========  ==========  ==========
scene           clk setup   clk hold    ring setup  ring hold
==============  ==========  ==========  ==========  ==========
func, slow      +0.458 ns   +0.697 ns   +18.993 ns  +0.751 ns
func, fast      +3.522 ns   +0.167 ns   +20.811 ns  +0.185 ns
shift, slow     +13.584 ns  +0.697 ns   +13.131 ns  +0.751 ns
shift, fast     +18.886 ns  +0.167 ns   +18.690 ns  +0.185 ns
==============  ==========  ==========  ==========  ==========

Global routing had no gcell edge short of free tracks. The router ended with
0 violations and the flow's antenna check with 0 net and 0 pin violations.

The ``clk`` tree has 1,287 buffers in 14 levels, a latency of 4.93 to 5.47 ns
and 532 ps of skew at the registers, which the tree builder accepts against
``-max_skew`` 250 ps because it holds back its routing allowance.

Sign-off
--------

The sign-off groups for slack, electrical rules and antennas gave:

=============================  ===========  ==============
figure                         diodes only  closing run
=============================  ===========  ==============
sign-off setup slack           +0.861 ns    +0.492 ns
sign-off hold slack            +0.162 ns    +0.165 ns
slew, func at ss               1 over       7 over
antenna                        56 nets      6 nets
=============================  ===========  ==============

::

    fail nets: 6 nets break an antenna rule: net10872 on met4 at antbuf22024/A (ratio 3140.68, at most 3130.28), net11463 on met3 at u_focus.u_energy2.u_macro/addr0[4] (ratio 2837.60, at most 2773.88) ...
    fail slew/func/ss_100C_1v60: 7 pins over; worst clkbuf_leaf_129_clk/A 0.9988 ns (at most 0.75), antload291/A 0.9824 ns (at most 0.75)

Slack passes at every corner and mode, and so do capacitance, fanout and the
port buffers. Two misses are left for the next work:

- The six antenna nets are 0.3 to 2.3% over sign-off's rule, and the flow's
  own check passes them even with its 50% margin (``net10872`` has the same
  ratio as in the run with free port nets). The two checks compute the ratio
  differently on these nets, so a larger margin in the flow is unlikely to
  reach them.
- The seven slew misses lie on two clock nets, ``clknet_11_0__f_clk`` and
  ``clknet_0_ring_clk``, on which the antenna repair hung load gates
  (``antload291`` and ``antload292``). Diodes alone removed them but left 56
  antenna nets over the rule, and keeping every clock net from the repairs
  (the trial route-clock-nets-kept) cost 0.43 ns of setup and left 12 slew
  misses elsewhere.

Not checked
-----------

DRC, LVS, static IR drop and the other sign-off groups were not run on this
layout. The SRAM read paths rest on the typical-only view with a 10% derate
and are estimates. The clock skew above
``-max_skew`` was left as it is, because every scene meets timing.
