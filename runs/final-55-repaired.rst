Layout with free port nets
==========================

This run (``make final`` at commit 1217605) took the don't-touch off the
output port nets, repaired slew with a 20% margin at placement and 5% after
routing, and had the antenna repair keep a 50% margin. It routed with 0
router and 0 antenna violations in the flow, and every scene met.

=============================  ================  ==================
figure                         buffered outputs  free port nets
=============================  ================  ==================
placed setup slack at ss       -0.003 ns         -0.221 ns
setup slack after the tree     +0.648 ns         +0.820 ns
routed clk setup (func, ss)    +0.156 ns         +0.496 ns
routed clk hold (func, ff)     +0.148 ns         +0.167 ns
sign-off setup slack           +0.113 ns         +0.525 ns
sign-off hold slack            +0.098 ns         +0.165 ns
sign-off slew, func at ss      13 over           6 over
sign-off antenna               not run           7 nets over
utilization after routing      63.6%             63.5%
=============================  ================  ==================

The worst placed path ran from ``u_stream_in.u_frame_port.beat_valid`` into
the frame port's skid register (-0.221 ns) and was repaired after the tree.
The port buffers passed sign-off. Two kinds of miss were left::

    fail slew/func/ss_100C_1v60: 6 pins over; worst clkbuf_leaf_129_clk/A 0.9997 ns (at most 0.75), antload291/A 0.9832 ns (at most 0.75)
    fail nets: 7 nets break an antenna rule: net10872 on met4 at antbuf22024/A (ratio 3140.68, at most 3130.28), net11463 on met3 at u_focus.u_energy2.u_macro/addr0[4] (ratio 2837.60, at most 2773.88) ...

Cause
-----

All six slew misses lie on two clock nets, ``clknet_11_0__f_clk`` and
``clknet_0_ring_clk``. The antenna repair had hung a load gate on each
(``antload291``, an inv_4, and ``antload292``, an inv_6), where a diode would
have served. The seven antenna misses are up to 2% over the rule on nets that
the timing rounds after detailed routing had changed. Those rounds repair
antennas without a margin, and the flow's own check, which passed them, reads
the ratios slightly lower than sign-off does.

Fix
---

Commit 9a49e68 repairs antennas with diodes alone, skips the rounds' own
antenna repair, and repairs once more with the 50% margin after the rounds,
followed by a detailed route.
