Routing with lower adjustments on the vertical layers
=====================================================

This run routed the same clock-tree database as the closed-channel run with
the global-route adjustments of met2 and met4 lowered from 0.35 and 0.1 to 0.2
and 0.05, to see whether the vertical congestion in the central channel called
for them.

=====================================  ===========  ===========
figure                                 stock        lowered
=====================================  ===========  ===========
gcell edges over adjusted capacity     9,941        3,984
gcell edges short of free tracks       0            0
router violations                      0            0
antenna violations                     0            0
setup slack after routing              +0.484 ns    +0.407 ns
hold slack after routing               +0.150 ns    +0.133 ns
=====================================  ===========  ===========

Both routed clean in about the same time, and the stock adjustments gave the
better slack. The flow therefore keeps 0.45, 0.35, 0.2 and 0.1 on met1 to
met4.
