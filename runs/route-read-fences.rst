Read registers fenced at the macros
===================================

The plan registers every macro read by a flip-flop at the macro's ``dout1``
pins. In the closing run at 55% the placer had put these 416 flops a median
of 475 um (at most 1,029 um) from their macro's top edge, and a pin drove a
chain of up to six buffers to reach its flop. The read paths met timing at the
slow corner by 1.13 ns, but the long wire sat in the half cycle that the
falling-edge read leaves.

This run (the flow of commit 230e9f5) puts each macro's read flops in an
exclusive region four rows tall just above the macro's halo, under its
``dout1`` pins, and starts the channel's soft blockage above that strip. The
flops are found by tracing each ``dout1`` net to its sequential loads. A strip
of two rows left the legalizer 48 sites short (DPL-0036), because the halo cut
off part of a row.

=====================================  ==============  ==============
figure                                 closing run     read fences
=====================================  ==============  ==============
read flops from the macro top edge     475 um median   15 um median
placed setup slack at ss               -0.427 ns       +0.406 ns
placed utilization                     60.8%           60.6%
gcell edges short of free tracks       0               0
setup slack after the tree             +0.483 ns       +1.053 ns
routed clk setup (func, ss)            +0.493 ns       +0.756 ns
routed clk hold (func, ff)             +0.150 ns       +0.146 ns
router and antenna violations          0 and 0         0 and 0
=====================================  ==============  ==============

Every scene met after routing, and the worst slack of the run was the crossing
bounds' +0.885 ns against the core clock's +0.756 ns. The clock tree's latency
rose to 5.11 to 5.58 ns and its skew to 471 ps.

The distances in the table are measured in the routed DEF, from each read
flop's origin to the top edge of its macro (at most 17.8 um with the fences).
