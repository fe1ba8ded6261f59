Layout with buffered scan outputs
=================================

This run (``make final`` at commit bb4dca2) added three things to the flow
of the first routed layout: the read-register fences, a buffer on each output
port that ``buffer_ports`` had left out, and a slew margin of 10% in the
repairs at placement and after routing. The port nets were also marked
don't-touch, so that later repair would keep their buffers.

It routed clean (0 router and 0 antenna violations in the flow), and every
scene met. The sign-off groups for slack and electrical rules then gave:

=============================  ===========  ==================
figure                         first run    buffered outputs
=============================  ===========  ==================
sign-off setup slack           +0.475 ns    +0.113 ns
sign-off hold slack            +0.147 ns    +0.098 ns
slew, func at ss               7 over       13 over
unbuffered output ports        3            0
=============================  ===========  ==================

::

    fail slew/func/ss_100C_1v60: 13 pins over; worst scan_out[8] 2.376 ns (at most 0.75), port_buffer14831/X 2.311 ns (at most 0.75)
    fail capacitance/shift/ss_100C_1v60: 1 pins over; worst port_buffer14831/X 304.2 fF (at most 198.7)

Cause
-----

The new buffer of ``scan_out[8]`` was placed where the tool chose, near the
chain's last flop, and the don't-touch on the port net kept repair from
buffering the long wire from there to the pin. The flow's own repair had
warned about it (RCX-0952, ``port_buffer14831/X`` 55% past its limit).

The routed slew margin cost setup slack. The first round of repair after
detailed routing fixed 104 slew misses and took the worst slack from +0.523
to +0.060 ns::

    Routed: setup slack 0.523, total 0.000, hold slack 0.135, pins at or over limits 118.
    Round 1 kept: setup slack 0.060, total 0.000, hold slack 0.177, pins at or over limits 9.

Fix
---

Commit bc04959 buffers the scan outputs where the chains are stitched and
raises the placement's slew margin to 20% and the antenna margin to 50%.
Commit 1217605 then takes the placement's own port loop and the don't-touch
off the port nets, and lowers the slew margin after routing to 5%, since
extracted wires had come out under 2% above the estimate.
