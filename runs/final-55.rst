First routed layout at 55%
==========================

This was the flow's first closing run, ``make final`` with every stage run
anew at commit a4f104d, on the current netlist (54,528 cells). It ran in about
four minutes on 8 threads and wrote ``final.odb``, ``final.def``, ``final.v``
and ``final.gds`` in ``build/layout``.

Floorplan
---------

The die is 1197.84 x 3593.12 um (3:1) with a core of 1167.48 x 3582.24 um
(4.182 mm2). The starting utilization is 54.9% of the 1.319 mm2 placeable core,
the central channel is 207.9 um wide, and the first macro top edge is 1.15 um
above a 6.9 um grid line. The macro channels are kept free of logic by soft
blockages, so that only repair buffers stand in them. ``make check-floorplan``
passed on this placement (placed utilization 60.8%, rows 3 to 5 at 59.4%).

Results
-------

=========================  ==========  ==========  ==========
figure                     placed      clock tree  routed
=========================  ==========  ==========  ==========
worst setup slack (ss)     -0.427 ns   +0.483 ns   +0.484 ns
total negative slack       -1.420 ns   0           0
worst hold slack (ff)      +0.052 ns   +0.149 ns   +0.150 ns
utilization (plan)         60.8%       62.6%       63.5%
=========================  ==========  ==========  ==========

After routing, with extracted parasitics at each corner:

==============  ==========  ==========  ==========  ==========
scene           clk setup   clk hold    ring setup  ring hold
==============  ==========  ==========  ==========  ==========
func, slow      +0.493 ns   +0.576 ns   +17.494 ns  +0.670 ns
func, fast      +2.928 ns   +0.150 ns   +20.341 ns  +0.170 ns
shift, slow     +12.423 ns  +0.576 ns   +11.290 ns  +0.670 ns
shift, fast     +18.383 ns  +0.150 ns   +18.133 ns  +0.170 ns
==============  ==========  ==========  ==========  ==========

Global routing had 0 gcell edges short of free tracks. The router ended with 0
violations, and the antenna check found 0 net and 0 pin violations after 270
diodes. Repair added 549 hold buffers after the tree and 489 after global
routing.

The ``clk`` tree has 1,097 buffers in 17 levels, a latency of 4.65 to 5.09 ns
and 437 ps of skew at the registers, which the tree builder accepts against
``-max_skew`` 250 ps because it holds back its routing allowance. The clock
gates are reached about 3.07 ns before the last register, so their enables
lose that much.

Hand-off views
--------------

``final.v`` leaves out the taps, fill and decap cells (10 masters).
``final.gds`` is merged by KLayout from the routed DEF with the kit's cell
layouts and the SRAM's layout in place of their abstracts. The block's 772 pin
shapes are copied from datatype 16 to 20, so that wires at the next level join
them.

Sign-off
--------

The sign-off groups for slack and electrical rules were run on this layout
(``--only slack,electrical``). Slack passed all 48 items, with +0.475 ns of
setup and +0.147 ns of hold, within 10 ps of the flow's own figures. The
electrical group failed::

    fail slew/func/ss_100C_1v60: 7 pins over; worst antbuf22459/A 0.7628 ns (at most 0.75)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[7]

The slew misses are up to 2% over the limit on routed wires that the repair
had left just under it on estimated ones. The scan outputs had no buffer
because ``buffer_ports`` leaves out ports that case analysis holds constant,
and ``scan_mode`` is held low in the functional mode. Commit bb4dca2 buffers
every output that ``buffer_ports`` left out and repairs slew with a 10%
margin at placement and after routing.

A whole sign-off run on a copy of this layout found 19 nets and 20 pins over
the antenna ratio (four ``s_map_tdata`` inputs and 15 nets of repair
buffers), where the flow's own antenna check had found none. Commit bc04959
raised the antenna margin of the repair from 30% to 50%.

Not checked
-----------

Apart from the whole sign-off run above, whose other results are not recorded
here, DRC, LVS and static IR drop were not checked on this layout. The SRAM
read paths rest on the typical-only view with a 10% derate and are estimates.
The clock skew above ``-max_skew`` was left as it is, because every scene
meets timing.
