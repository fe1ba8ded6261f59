Placement with open macro channels
==================================

This run placed the current netlist (54,528 cells, 702,037 um2 after the scan
swap) at 55% starting utilization, with the flow pinned to 8 threads
(commit 1779c96). The die is 1197.84 x 3593.12 um and the central channel
207.9 um. It was run twice from the same inputs, and both runs wrote the same
``4_place.def`` (see the run record on repeatable placement).

Placed timing at ss with scan flops, OCV and uncertainty met the clock by
0.095 ns, but the global-route check after placement could not close::

    6% of the die asks for more than detailed routing can fill, up to 236% near
    (13.8, 345.0) um. With 8672 tracks over 115% and 1762 gcell edges short of
    free tracks (1.5 tracks a crowded gcell), it is unlikely to close
    place: global route leaves 9098 routing cells over capacity

Cause
-----

Two patterns make up the overflow. Horizontal overflow sits at the inner edges
of both macro columns (x = 495 um and x = 703 um), in the gcells at the mouths
of the macro channels. Vertical overflow fills the two 15 um corridors outside
the columns. Neither comes from the macro pins or the stream pins.

The macros block met1 to met3, so a net crosses a column's inner edge only in a
macro channel or an end region, on met1 and met3. The placer had spread 11,743
cells into the twelve macro channels, most of them buffers and pieces of
``u_smooth``, ``u_focus`` and ``u_resample`` whose other pins are in the
central channel. Each such net crosses an inner edge. Nets between logic in
two channels of one column take the corridor, which is the shortest way
around the macros.

Counted from the placed DEF (a net crosses when its cells lie on both sides):

==================================  ==========  =========
nets crossing                       east edge   west edge
==================================  ==========  =========
all                                 2,205       1,983
with only a macro at the far end    143         171
==================================  ==========  =========

The remainder has logic at the far end, in the channels or the end regions. In
an earlier run of the same floorplan on the previous netlist (a die of 1190 x
3569 um), the router counted 2,173 nets against 1,661 tracks at the east edge
and stopped (GRT-0116). Each channel carries about 180 horizontal tracks after
the layer adjustments, and its own macro pins and stream pins need at most 112
of them.

Fix
---

The macro channels were covered with soft placement blockages, so that global
placement keeps logic out of them and only repair buffers may go there. See
the run record on the routed layout with closed channels.

Not checked
-----------

No clock tree or routing was run on this placement.
