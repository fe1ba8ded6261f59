Worst paths of the late kit ECO, and its clock report on the updated kit
========================================================================

This run repeated the late kit ECO on the frozen layout of the third whole
sign-off, with ``eco/eco.tcl`` writing the worst paths of the swapped layout
before its timing repair, and then measured the ECO layout's clock trees on
the updated kit with the new target ``make eco-clock-report``. Both ran in the
working tree of commit 09577a3, into ``build/eco-paths``::

    stamps=build/layout/stamps/+work+main
    make eco ECO_DIR=build/eco-paths ECO_KIT_DIR=build/eco/kit \
      -o build/layout/final.odb -o build/eco/kit/banned.txt \
      -o $stamps+eco+eco.tcl.md5 -o $stamps+flow+config.tcl.md5 \
      -o $stamps+build+layout+final.odb.md5
    make eco-clock-report ECO_DIR=build/eco-paths ECO_KIT_DIR=build/eco/kit \
      -o build/eco-paths/final.odb

The ``-o`` options keep make away from the frozen layout and the derived kit,
which the ECO rule reaches through ``$(LAYOUT_DIR)/final.odb``. That first
run wrote its reports from the repair's own working parasitics, and it gave
the recorded layout exactly: ``final.def`` (md5 80664d1c...) and ``final.v``
are byte for byte those of ``build/eco``. The repair started from setup slack
-0.658 ns (total -3.241 ns, hold +0.168 ns, 75 pins at or over limits), and
rounds 1 to 3 were kept at +0.198 ns, as in the record of the late kit ECO.

Path reports
------------

``eco/eco.tcl`` now extracts both corners with the updated rules once the
swapped cells are routed, and writes the five worst paths of every path
group, in full with the clock tree, slews, loads and input pins, before the
repair starts and again after the final extraction:

=====================================  =============================================
file in ``reports/``                   contents
=====================================  =============================================
``eco_before_repair_setup.rpt``        setup in func and shift at ss, before repair
``eco_before_repair_hold.rpt``         hold in func and shift at ff, before repair
``eco_final_setup.rpt``, ``_hold``     the same on the final extraction of each corner
=====================================  =============================================

The script in that form was run once more on the same frozen layout
(``build/eco-paths2``). Its report before repair gives the same worst setup
slack, -0.658 ns, on the full extraction. The repair started from the same
figures, but its first round was kept at +0.215 ns rather than +0.198 ns,
because the repair reads the parasitics already loaded for the nets that its
own selective extraction leaves out. Its layout therefore differs from the
recorded ECO's, and the ECO is judged again wherever it is rebuilt.

Worst path before repair
------------------------

Every setup miss before repair was in ``u_smooth``. Timed with full
extraction, thirteen endpoints missed
(``issue_state[0]``, ``issue_state[1]`` and ``row_index[0]`` to
``row_index[10]``), and every one of their worst paths ran through
``u_smooth._27702_``. The worst starts at ``u_smooth.rows_m1[9]`` and ends at
``u_smooth.issue_state[0]``. Lines of the data path from
``eco_before_repair_setup.rpt``, with the input pins left out::

     Cap     Slew    Delay     Time   Description
   0.044    0.654    1.156    7.600 ^ u_smooth.rows_m1[9]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
   0.005    0.252    0.422    8.024 ^ u_smooth._27697_/Y (sky130_fd_sc_hd__xnor2_1)
   0.042    0.683    0.662    8.687 v u_smooth._27698_/Y (sky130_fd_sc_hd__nand2_1)
   0.035    1.407    1.586   10.279 ^ u_smooth._27702_/Y (sky130_fd_sc_hd__nor4_2)
   0.028    0.525    0.822   11.106 ^ rebuffer14507/X (sky130_fd_sc_hd__buf_1)
   0.018    0.425    0.508   11.616 v u_smooth._27703_/Y (sky130_fd_sc_hd__nand4_2)
   0.067    0.295    0.643   12.261 v load_slew16197/X (sky130_fd_sc_hd__buf_2)
                             15.075   data arrival time
                             14.417   data required time
                             -0.658   slack (VIOLATED)

The path is limited by the ``nor4_2`` at ``u_smooth._27702_``. Its four
series pull-up transistors drive 35 fF, which gives a rising slew of 1.407 ns
against the 0.75 ns limit and a delay of 1.586 ns. The load comes from
legalization in the ECO, not from the logic. ``_27702_`` and ``_27703_`` were
``nor4_1`` and ``nand4_1`` beside their neighbours, and their drive-2 twins
are twice as wide (4.60 um). With every other cell locked, the legalizer found
room for them only 114 um and 71 um south, so the nets to and from them now
cross that distance.

The lengths below are the routed lengths in each DEF, and the wire
capacitances come from extracting the database before repair with the
installed and with the updated rules.

========================  ==================  ========  =================  ===========================
net                       driver              length,   length, before     wire capacitance before
                                              frozen    repair (on met2)   repair, installed / updated
========================  ==================  ========  =================  ===========================
``u_smooth._05988_``      ``_27698_/Y``       3.7 um    147.9 um (88.8)    34.7 / 37.9 fF
``u_smooth._05992_``      ``_27702_/Y``       1.5 um    129.5 um (103.9)   30.4 / 33.3 fF
``net14507``              ``rebuffer14507``   6.3 um    96.1 um (65.6)     21.3 / 23.3 fF
``u_smooth._05993_``      ``_27703_/Y``       4.4 um    70.9 um (67.2)     15.0 / 16.5 fF
``u_smooth.rows_m1[9]``   ``rows_m1[9]/Q``    21.8 um   114.3 um (71.4)    26.1 / 28.6 fF
========================  ==================  ========  =================  ===========================

The new wire runs mostly north and south on met2, where the updated kit adds
10% to the capacitance. The rise adds 9.2 to 9.7% to each of these nets.
Timed with the installed rules, the layout before repair has -0.318 ns on this
path, and with the updated rules -0.658 ns. The capacitance rise therefore
costs 0.34 ns of the miss, and the displacement the other 2.73 ns, since the
frozen layout has +2.407 ns on the worst path through ``_27702_`` (+2.305 ns
on the frozen wires with the updated rules). These four figures come from
timing sessions outside the flow, on a database written when the repair
started. Those sessions are not part of the repository. They used exact
extraction, which gave a total of -3.131 ns where the selective extraction of
the repair gave -3.241 ns.

The shift mode had ample slack. Its worst setup slack at ss was +10.110 ns
before repair (``scan_en`` to ``u_smooth.g_lane[1].u_lane.lane_range_table[25]``).
Hold before repair was +0.168 ns at ff, from ``u_mapupd.u_map.spare_data[53]``
to ``u_blend.u_map_skid.spare_data[31]``.

Repair
------

In the first run, whose rounds match the recorded ECO, round 1 mended slew
and load first. It resized 61 cells and added 118
buffers on 110 nets, after which no setup path missed, and it then added 161
hold buffers. Rounds 2 and 3 mended the last limits with 6 more cells resized
and 11 buffers, and a last pass for nets that switching neighbours could flip
resized one cell and added one buffer. At ``_27702_`` the repair put a ``buf_2``
(``load_slew25427``) beside the gate's output, which now drives 3 fF, and
``_27698_`` became a ``nand2_2``. The gates themselves stayed where the
legalizer put them.

=================================  ==================  ====================  ===================
stage at ``_27702_``               frozen (installed   before repair         after the rounds
                                   kit)                                      (final extraction)
=================================  ==================  ====================  ===================
cell, place (y)                    nor4_1, 1580.32 um  nor4_2, 1466.08 um    nor4_2, 1466.08 um
load on the output                 3 fF                35 fF                 3 fF
output slew, delay (worst path)    0.369, 0.463 ns     1.407, 1.586 ns       0.337, 0.606 ns
``_27698_`` (input A)              nand2_1             nand2_1, 42 fF        nand2_2, 36 fF
slack to ``issue_state[0]``        +2.407 ns           -0.658 ns             +0.195 ns
=================================  ==================  ====================  ===================

The worst path to ``issue_state[0]`` after the rounds starts at
``u_smooth.rows_m1[4]`` and enters ``_27702_`` at pin B from ``_27701_``, a
``nand2_1`` that still drives 34 fF across the move (slew 0.550 ns). It was
the worst setup path of each kept round at +0.198 ns and of the final
extraction at +0.195 ns. The path from ``rows_m1[9]`` to the same endpoint
has +0.356 ns. Hold after the rounds was +0.177 ns at ff (+0.174 ns on the
final extraction), from ``u_focus.slot_guide[5][3]`` to
``u_focus.slot_guide[6][3]``. Note that the slack of the ECO is lost to the
long moves of the legalizer in ``u_smooth``, which the repair buffers rather
than undoes.

Clock report on the updated kit
-------------------------------

``scripts/clock_report.py`` takes ``--kit-dir``, which reads each corner's
Liberty and extraction rules from the derived kit in place of the installed
kit's. ``make eco-clock-report`` passes ``$(ECO_KIT_DIR)`` and writes into
``$(ECO_DIR)/clock_report``. On ``build/eco-paths/final.odb`` it met every
bound at the three corners. The arrivals are without derates, in ns from the
clock edge. The SRAM pin figures are estimates, because the clock pin loads of
the SRAM come from its typical-only view.

======  =======================  =====  ==================  =======================  =====
corner  clk flops min / mean /   skew   SRAM pins from the  ring_clk flops min /     skew
        max                             mean (estimate)     mean / max
======  =======================  =====  ==================  =======================  =====
ss      6.037 / 6.152 / 6.351    0.314  -0.094 to +0.169    3.760 / 3.769 / 3.813    0.053
ff      2.180 / 2.240 / 2.300    0.120  -0.030 to +0.049    1.383 / 1.391 / 1.396    0.013
tt      3.307 / 3.402 / 3.506    0.199  -0.049 to +0.084    2.110 / 2.116 / 2.132    0.022
======  =======================  =====  ==================  =======================  =====

The ring clock reaches no SRAM. Its 381 flops and the 13,117 flops of
``clk`` are as many as on the frozen layout. The worst port register of
``clk`` was +0.199 ns from the mean at ss, within the port window of sign-off. To
separate the kit from the ECO's cell changes, the same layout was also
measured on the installed kit (``scripts/clock_report.py`` without
``--kit-dir``). The three compare as follows at ss.

==============================  ========  ========  ==================  =============
layout and kit                  clk mean  clk skew  SRAM pins from the  ring_clk mean
                                                    mean (estimate)
==============================  ========  ========  ==================  =============
frozen, installed kit           6.008 ns  0.273 ns  -0.090 to +0.146    3.660 ns
ECO, installed kit              6.015 ns  0.273 ns  -0.092 to +0.148    3.675 ns
ECO, updated kit                6.152 ns  0.314 ns  -0.094 to +0.169    3.769 ns
==============================  ========  ========  ==================  =============

On the installed kit the clocks of the ECO layout arrive within 0.015 ns of the
frozen layout's, so the updated kit's wire capacitance accounts for nearly all
of the 0.14 ns of latency and the 0.041 ns of skew that the ECO adds at ss.

``make clock-report`` and ``make clock-report-bad`` were run with the same
scripts on a folder holding copies of the frozen ``final.odb`` and views
(``LAYOUT_DIR=build/eco-paths/frozen``, with ``-o`` on those files). The
first gave the figures of the clock report of the third whole sign-off exactly
(ss 5.910 / 6.008 / 6.183 ns, skew 0.273 ns, SRAM pins -0.090 to +0.146 ns),
and its arrival and offset files matched those of the script before this
change byte for byte. The second failed on the late SRAM clock as it must.
With a kit folder that lacks the views, the report exits with status 2 and
names each missing file before any session starts.

Not checked
-----------

No sign-off was run on ``build/eco-paths``, because its layout is the one that
the sign-off of the late kit ECO judged, nor on ``build/eco-paths2``. The wire lengths, the timing with the
installed rules and the totals from exact extraction come from sessions outside
the flow. The hold figures of the first run's reports before repair and after the
rounds rest on the repair's slow rules alone.
