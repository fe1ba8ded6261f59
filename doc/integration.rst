Integration notes
=================

``fse`` is delivered as one hardened block for the top level of the camera
processor, in three builds of the same frozen RTL and outline. The baseline is
signed off at 110 MHz on the kit as installed. The ECO database is the
baseline with the late kit update taken in by ECO, and it is signed off at
110 MHz on the updated kit. The 120 MHz grade is laid out afresh from the same
RTL on the updated kit and signed off at 120 MHz there. Use the baseline with
the installed kit and the other two with the updated kit, never one build's
views with another kit. The ports and their
behaviour are in the interface specification.

Deliverables
------------

============  ======================  ===========================  ====================
build         kit                     made by                      folder
============  ======================  ===========================  ====================
baseline      installed               ``make handoff``             ``build/layout/handoff/``
ECO database  updated (banned cells   ``make eco-handoff``         ``build/eco/handoff/``
              removed, wire
              capacitance raised)
120 MHz       updated                 ``make fast-handoff``        ``build/fast/handoff/``
grade
============  ======================  ===========================  ====================

The updated kit is derived from the installed one by ``make kit``
(``build/eco/kit/``): the Liberty of each corner without the xor3, xnor3 and
mux4 families and the drive-1 nand4, nor4, and4 and or4, and the technology
LEF and extraction rules with 10% more wire capacitance on met1 to met3 and 6%
more on met4 and met5. Each folder holds the same set of views, each made
from its own build and timed with its own kit:

===============================  ===========================================
view                             file
===============================  ===========================================
GDS                              ``fse_top.gds``
LEF abstract                     ``fse_top.lef``
netlist                          ``fse_top.v``
placed and routed database       ``fse_top.def``
Liberty at ss, ff and tt         ``fse_top_ss_100C_1v60.lib`` and the like
Liberty of the shift mode        ``fse_top_shift_ss_100C_1v60.lib`` and the
                                 like
SPEF at ss, ff and tt            ``fse_top_ss_100C_1v60.spef`` and the like
constraints                      ``fse_func.sdc``, ``fse_shift.sdc``
pin orders                       ``west.pins``, ``east.pins``, ``north.pins``,
                                 ``south.pins``
===============================  ===========================================

The three builds have the same outline, pins, pin orders and constraint
files, so you can swap one for another in the top level's floorplan. The
netlists of the baseline and the ECO database differ in the cells that the
ECO swapped, resized or added, and the grade has a placement and a netlist of
its own. The constraint files take the ``clk`` period and the bound on the
clock crossings and resets from ``FSE_CLK_PERIOD`` (9.09 ns when it is not
set), and each hand-off carries copies with its build's value written in:
9.09 ns for the baseline and the ECO database, 8.33 ns for the grade. Every
target checks that the views agree with each other, with the netlist's ports
and with the build's period.

Each Liberty view is written in a session of its own, with that corner's
extraction, from the functional constraints without their driving cell. The
views carry the functional mode's 5% derate and the SRAM's 10%, so your
timing must not derate the block again. The timing models leave out the
clock-crossing bounds and the hold false paths, whose paths lie inside the
block. A second model at each corner, ``fse_top_shift_CORNER.lib``, is
written in the same way from the shift mode's constraints (both clocks at
40 ns, ``scan_mode`` held high), so that you can time the scan ports at the
top level. The LEF abstract blocks every
layer over the die, and the supply pins are the met5 straps' ends on the west
and east edges.

Outline and pins
----------------

The block is 1197.84 x 3593.12 um (3:1), with the long axis north to south
between the fetch DMA to the west and the write DMA to the east. The pin
order of each edge is read from north to south or from west to east, and the
pin script places the pins from the same files (``flow/pins/``). The west and
east files are the neighbours' pin orders, so you should route the streams
straight across.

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

The builds' power on the simulated workload at tt, from sign-off's power
check on each build in the release 1.5 run (commit 8a11439), is below. Each SRAM counts its
typical-only Liberty power and a fixed 5 mW, so every figure is an estimate.
The grade runs the workload in 821,846 ns against 894,720 ns at 9.09 ns, so
compare the builds by energy as well as by power. ``make power-breakdown``
gives the full table.

================================  =============  =============  =============
part, mW (nJ over the workload)   baseline       ECO database   120 MHz grade
================================  =============  =============  =============
SRAMs, fixed allowance            70.00 (62630)  70.00 (62630)  70.00 (57529)
SRAMs, Liberty power              26.11 (23361)  26.11 (23364)  28.42 (23355)
registers                         36.24 (32420)  36.35 (32520)  27.53 (22623)
clock tree and gates              16.50 (14759)  16.96 (15178)  20.84 (17126)
timing repair buffers             6.72 (6012)    7.14 (6391)    7.82 (6430)
the units' logic                  4.61 (4127)    4.72 (4224)    5.52 (4536)
slew and load repair buffers      0.80 (715)     0.85 (760)     1.17 (960)
other cells                       0.69 (615)     0.73 (654)     0.60 (494)
total                             161.66         162.87         161.90
                                  (144638)       (145721)       (133055)
================================  =============  =============  =============

The grade draws 0.97 mW less than the ECO database, for which the top
level's supply and power plan for this place was made, so the plan holds for
either build. Of its clock tree and gates, the 564 clock gates draw 1.21 mW;
the flops behind them draw only on the edges on which their gates open, so
the grade's power follows the workload's enables more than the 110 MHz
builds' does.

Clocks
------

``clk`` (9.09 ns, or 8.33 ns in the grade) and ``ring_clk`` (40 ns) enter at the north edge and run
down a trunk in the central channel to the core's middle, where one tree for
each clock starts. The two clocks are asynchronous to each other, and both
run at 40 ns in the shift mode. Each stream port is registered, and its
3.6 ns input and 4.1 ns output budgets count from the mean clock arrival at
the port registers, which the latencies below give. Balance your side of each
stream to them.

============  ======  =========================  ===========================  =========================
build         corner  ``clk`` flops min / mean   ``clk`` port registers from  ``ring_clk`` flops
                      / max (ns)                 the mean, worst (ns)         min / mean / max (ns)
============  ======  =========================  ===========================  =========================
baseline      ss      5.756 / 5.902 / 6.518      +0.164                       3.525 / 3.556 / 3.667
baseline      tt      3.180 / 3.288 / 3.647      -0.101                       1.987 / 2.004 / 2.065
baseline      ff      2.100 / 2.167 / 2.391      -0.063                       1.306 / 1.319 / 1.355
ECO database  ss      5.895 / 6.060 / 6.501      +0.211                       3.643 / 3.674 / 3.776
ECO database  tt      3.256 / 3.375 / 3.634      +0.118                       2.054 / 2.070 / 2.124
ECO database  ff      2.146 / 2.221 / 2.383      +0.076                       1.347 / 1.359 / 1.396
120 MHz       ss      5.864 / 6.091 / 6.379      -0.181                       4.370 / 4.466 / 4.572
grade
120 MHz       tt      3.228 / 3.386 / 3.538      -0.112                       2.436 / 2.487 / 2.547
grade
120 MHz       ff      2.133 / 2.241 / 2.330      -0.067                       1.596 / 1.636 / 1.669
grade
============  ======  =========================  ===========================  =========================

The arrivals are without derates, from ``make clock-report``, ``make
eco-clock-report`` and ``make fast-clock-report`` in the release 1.5 run
(``runs/release-1.5.rst``), each build on its own kit, on OpenROAD's
extraction of the final DEF, the extractor that sign-off runs. Earlier
releases gave these figures on the layout tool's own extraction, which reads
long clock wires faster: take these in their place. The baseline's and the
ECO database's layouts are release 1.0's, byte for byte.

The SRAM clock pins lie within -0.101 to +0.586 ns of the flops' mean at ss
in the baseline, over the 0.5 ns bound at the smoothing filter's three
SRAMs (a listed miss; sign-off's setup and hold, which time the same
arrivals, pass), within -0.095 to +0.410 ns in the ECO database, and within
-0.131 to +0.174 ns in the grade. Those figures rest on the SRAM's
typical-only view, so they are estimates.

The grade in the table is the layout of release 1.5 (``runs/release-1.5.rst``),
on the updated kit, with its shared enables as clock gates and its tree's
buffer distance bound to 400 um; the baseline's and the ECO database's
layouts are release 1.0's. The grade's mean ``clk`` arrival is 0.031 ns
(ss), 0.011 ns (tt) and 0.020 ns (ff) later than the ECO database's, and its
mean ``ring_clk`` arrival 0.792, 0.417 and 0.277 ns later, so if you
balanced your streams to the ECO database you must take up those
differences when you swap in the grade. Its ``clk`` skew is 0.516 ns at ss,
0.309 ns at tt and 0.197 ns at ff, over the grade's 0.30 ns goal at ss and
tt (a listed miss), the spread of its deep tree, which the flops behind its
inferred clock gates share with the others; its port registers stay within
0.181 ns of the mean at ss, inside sign-off's 0.5 ns bound, and its largest
clock pin slew at tt is 132 ps. Time your hold paths into the block
with the skew in mind.

Resets and scan
---------------

Drive ``rst_n`` and ``ring_rst_n`` low asynchronously and hold each low for
at least 160 ns. Each is released inside the block through a synchronizer of
its own domain, so you need not time their release. Either can be asserted
alone, or both together. From a core reset's assertion every stream holds
``tready`` and ``tvalid`` low until a new pass starts, and during a ring
reset the ring outputs are low. A ring reset never cancels a command that the
core has accepted, and status reports each reset that the other side saw. The interface specification gives the outcome of a reset in
each cycle of a command transfer.

For functional operation tie ``scan_mode`` and ``scan_en`` low. For the
shift mode drive ``scan_mode`` high, which bypasses both reset
synchronizers and enables the five unit clock gates, and time ``scan_en`` as
an input with 18 ns at 40 ns, as every other port in that mode. In the
120 MHz grade ``scan_en`` also opens the clock gates that synthesis inferred,
so hold it high for every shift edge; with ``scan_en`` low in capture those
gates follow their enables, as in functional operation. There are nine
chains, ``scan_in[8:0]`` to ``scan_out[8:0]``. Chains 0 to 7 run on ``clk``
and chain 8 on ``ring_clk``, and each ``scan_out`` is gated by ``scan_mode``,
so it reads 0 in functional operation.
