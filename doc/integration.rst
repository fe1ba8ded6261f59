Integration notes
=================

``fse`` is delivered as one hardened block for the top level of the camera
processor. This page lists what you need to place it, feed it and time it
there. The ports and their behaviour are in the interface specification.

Outline and pins
----------------

The block is 1197.84 x 3593.12 um (3:1), with the long axis north to south
between the fetch DMA to the west and the write DMA to the east. The pin
order of each edge stands in ``flow/pins/`` (``west.pins``, ``east.pins``,
``north.pins``, ``south.pins``), read from north to south or from west to
east, and the pin script places the pins from these files. They are the
neighbours' pin orders, so you should route the streams straight across.

=====  ================================================================
edge   pins
=====  ================================================================
north  ``clk``, ``ring_clk``, ``ring_rst_n``, ``ring_in_data``,
       ``ring_in_frame``
south  ``ring_out_data``, ``ring_out_frame``
west   ``rst_n``, ``s_frame_*`` and ``s_map_*`` with their ``tready``
       outputs, ``scan_en``, ``scan_mode``, ``scan_in``
east   ``m_map_*`` and ``m_pix_*`` with their ``tready`` inputs,
       ``scan_out``
=====  ================================================================

Each stream's ``tready`` stands on its neighbour's side. The 64-bit map
streams are spread over two macro channels each. The block routes signals on
met1 to met4 and keeps met5 for power.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Horizontal met5 straps cross the
block and end in ``VDD`` and ``VSS`` pins at the west and east edges, where
your grid must join them. The met4 straps and the SRAMs' met4 supply pins sit
below them. The static drop limit of 3% per rail is the block's whole
allowance, so your grid's own drop at the straps' ends must be added to it
when you share the limit out between the levels.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` enter at the north edge and run down a trunk in the
central channel to the core's middle, where one tree for each clock starts.
The ``clk`` tree has a latency of 5.9 to 6.2 ns at ss, 2.1 to 2.2 ns at ff
(``make clock-report``, run signoff-full3), which the port budgets already
follow: every stream port is registered, and its 3.6 ns input and 4.1 ns
output budgets count from the mean clock arrival at the port registers. The two clocks are asynchronous to each other. Each reset must be
held for at least 160 ns.

Views
-----

``make handoff`` writes the views into ``build/layout/handoff/`` and checks
that they agree with each other and with the netlist's ports.

===============================  ===========================================
view                             file
===============================  ===========================================
GDS                              ``fse_top.gds``
LEF abstract                     ``fse_top.lef``
netlist                          ``fse_top.v``
Liberty at ss, ff and tt         ``fse_top_ss_100C_1v60.lib`` and the like
SPEF at ss, ff and tt            ``fse_top_ss_100C_1v60.spef`` and the like
constraints                      ``fse_func.sdc``, ``fse_shift.sdc``
pin orders                       ``flow/pins/*.pins``
===============================  ===========================================

Each Liberty view is written in a session of its own, with that corner's
extraction, from the functional constraints without their driving cell. The
views carry the functional mode's 5% derate and the SRAM's 10%, so your
timing must not derate the block again. The timing models leave out the
clock-crossing bounds and the hold false paths, whose paths lie inside the
block, and there is no model of the shift mode. The LEF abstract blocks every
layer over the die, and the supply pins are the met5 straps' ends on the west
and east edges.
