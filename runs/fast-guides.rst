Placement of the 120 MHz grade: timing-driven against the floorplan table
=========================================================================

These runs built the 120 MHz grade (``make fast``) from the ECO's reference
netlist (54,795 cells) on the updated kit, in the outline of the 110 MHz
builds, at 8.33 ns. f1 is the flow of commit eb24dfc, placed by timing as the
110 MHz builds are. f2 and f3 added guides that held each unit to its row of
the floorplan table during global placement and were released before repair
(f3 is commit 693fca9; f2 was its working tree before the stream output unit
had a guide of its own).

f1: timing-driven placement
---------------------------

f1 reached the routed layout in about 5 minutes, with no router violation.
Placed timing at ss (ideal clocks) missed by 0.286 ns on the ``m_map_tready``
input to the output registers' enables, and the tree and the repairs closed
it::

    place   worst slack max -0.286   tns max -5.743
    cts     worst slack max 0.345    worst slack min 0.149
    route   worst slack max 0.129    worst slack min 0.150   DRC 0

The worst routed paths were inside the smoothing lanes (range index to range
weight, +0.129 ns, with an ``or3_2`` stage of 1.43 ns), from the energy3 read
registers to the focus unit's 5 x 5 sum (+0.142 ns, through 9 repair buffers
over about 800 um), and from ``m_pix_tready`` to the composite registers'
enables (+0.227 ns). The units stood much as in the 110 MHz builds
(``fast-f10-units.png``, the same placement as f10): the focus unit in rows 1 to 3, the ring node and the
control at row 5, and the output registers at the east edge of the central
channel between rows 3 and 5.

f2 and f3: guides by the floorplan table
----------------------------------------

The guides were regions of the central channel and the end regions: the ring
node, the control and the frame input in a 400 um box at the north pins, the
resampler round it and in row 1, the blend in row 2, the focus unit and the
map input in rows 3 and 4, the map update in row 5, and the smoothing filter
in rows 6 and 7 and the south end. A guide closes its rows to every cell
outside it, so each cell outside the units joined the guide that most of its
neighbours had. In f2 the stream output unit had no guide and its cells were
split between the blend's and the map update's rows, which gave -25.2 ns at
placement. f3 gave the output registers a 30 um strip at the east end of the
central channel from row 2 to row 5:

=======================  ==========  ===========  ==================
figure                   f1          f3           change
=======================  ==========  ===========  ==================
placed WNS at ss         -0.286 ns   -4.821 ns    -4.535 ns
placed TNS               -5.7 ns     -3,812 ns
routing cells over       7,725       20,000
capacity after placing
cells outside the units  16,333      24,431       +8,098 buffers
=======================  ==========  ===========  ==================

The units stood where the table plans them (``fast-f3-units.png``), but the
pipeline from the resampler through the focus unit to the map update then ran
over 2 mm of the central channel, and the repairs put 8,000 more buffers on
those nets, which the guides' rows could no longer hold. The worst paths were
the resampler's column queue (-4.82 ns, 20 repair buffers on a control fan-out
split between the north end and row 1) and the composite outputs (-4.81 ns,
registers 600 um from their pins).

Decision
--------

The guides were taken out (commit 35a395b), and the grade is placed by timing
as f1 was. The paths that the table would have shortened closed without it.
f3 stopped at placement; it was not routed or signed off.
