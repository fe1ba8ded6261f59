Routed layout with closed macro channels
========================================

This run took the placement of the open-channel run, with soft placement
blockages over all twelve macro channels (from the core edge to each macro's
inner edge, between the macro halos), through the clock tree and routing. The
blockages were switched on by a setting in the working tree of commit 1779c96
and became the flow's default in commit fb09888.

Results
-------

========================================  ==============  ===============
figure                                    open channels   closed channels
========================================  ==============  ===============
cells in the macro channels               11,743          1,311 (buffers)
nets crossing the east inner edge         2,205           1,437
nets crossing the west inner edge         1,983           1,483
placed utilization                        61.5%           60.8%
placed setup slack at ss                  +0.095 ns       -0.427 ns
gcell edges short of free tracks          1,762           0
routing cells over adjusted capacity      9,098           6,779
========================================  ==============  ===============

The remaining congestion is vertical, in the central channel beside the
smoothing rows (y from 400 to 900 um), and every crowded gcell edge still has
free tracks. In the route stage, global routing found no gcell edge short of
free tracks (9,941 edges were over the adjusted capacity, all with free
tracks left), and the router ended with 0 violations and 0 antenna
violations.

The placed setup slack fell to -0.427 ns, within 5% of the period (0.45 ns)
that placement must reach. The two worst paths are ``m_pix_tready`` into the
output skid register of ``u_stream_out`` (-0.427 ns, the port's fanout to the
data enables now runs from the east edge into the central channel) and
``u_ctrl.pass_x_step[0]`` into ``u_resample.u_window`` (-0.352 ns). Both were
repaired after the clock tree (+0.483 ns).

After routing, with extracted parasitics:

==============  ==========  ==========  ==========  ==========
scene           clk setup   clk hold    ring setup  ring hold
==============  ==========  ==========  ==========  ==========
func, slow      +0.493 ns   +0.576 ns   +17.494 ns  +0.670 ns
func, fast      +2.928 ns   +0.150 ns   +20.341 ns  +0.170 ns
shift, slow     +12.423 ns  +0.576 ns   +11.290 ns  +0.670 ns
shift, fast     +18.383 ns  +0.150 ns   +18.133 ns  +0.170 ns
==============  ==========  ==========  ==========  ==========

The crossing bounds (the path delay group) had +0.484 ns, which is the worst
slack of the run.

Not checked
-----------

The capture flops of the ``dout1`` buses now stand at the mouths of the
channels, up to about 340 um from the pins, with a buffer where repair put
one. Their paths met the clock in the flow's timing, which uses the SRAM's
typical-only view with a 10% derate, so they are estimates. Sign-off was not
run on this layout.
