Routing with the clock nets kept from repair
============================================

This trial routed the clock-tree database of the closing run with every clock
net (1,336 of them) marked don't-touch during the antenna and timing repairs,
so that no load gate could be hung on a clock net. The route script was a
copy of the one at commit c5d1a78 with that change, kept outside the
repository, and the flow was not changed.

=============================  ==============  ===============
figure                         closing run     clock nets kept
=============================  ==============  ===============
routed setup slack (flow)      +0.458 ns       +0.014 ns
sign-off setup slack           +0.492 ns       +0.058 ns
sign-off hold slack            +0.165 ns       +0.159 ns
slew, func at ss               7 over          12 over
antenna (sign-off)             6 nets          8 nets
antenna (flow)                 0               1 net
router violations              0               0
=============================  ==============  ===============

The clock nets' slew misses went, but repair buffers elsewhere came out up to
0.85 ns (``load_slew22953/A``), and one clock net was left over the antenna
rule (``clknet_3_3_0__0676_``, ratio 454 against 400) because the repair
could not touch it. The change was not taken into the flow.
