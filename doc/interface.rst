Lathebed-FSE interface specification
====================================

This document gives everything that can be seen at the ports of ``fse_top``:
the streams, the configuration ring and its registers, the command and status
crossings, and the outcome wherever two requests meet on one resource. The
algorithms and formats are in the specification.

Ports
-----

======================  ===  =====  ==========  =====  ==========================================
port                    dir  width  clock       edge   function
======================  ===  =====  ==========  =====  ==========================================
``clk``                 in   1                  north  core clock, 9.09 ns
``ring_clk``            in   1                  north  ring clock, 40 ns, asynchronous to clk
``rst_n``               in   1      async       west   core reset, active low
``ring_rst_n``          in   1      async       north  ring reset, active low
``ring_in_data``        in   8      ring_clk    north  ring byte from the previous node
``ring_in_frame``       in   1      ring_clk    north  high on the bytes of a packet
``ring_out_data``       out  8      ring_clk    south  ring byte to the next node
``ring_out_frame``      out  1      ring_clk    south  high on the bytes of a packet
``s_frame_tdata``       in   32     clk         west   two 4:2:2 pixels
``s_frame_tvalid``      in   1      clk         west
``s_frame_tlast``       in   1      clk         west   last beat of a source row
``s_frame_tready``      out  1      clk         west
``s_map_tdata``         in   64     clk         west   two map words
``s_map_tvalid``        in   1      clk         west
``s_map_tlast``         in   1      clk         west   last beat of a map row
``s_map_tready``        out  1      clk         west
``m_map_tdata``         out  64     clk         east   two map words
``m_map_tvalid``        out  1      clk         east
``m_map_tlast``         out  1      clk         east   last beat of a map row
``m_map_tready``        in   1      clk         east
``m_pix_tdata``         out  32     clk         east   two composite pixels
``m_pix_tvalid``        out  1      clk         east
``m_pix_tlast``         out  1      clk         east   last beat of a composite row
``m_pix_tready``        in   1      clk         east
``scan_en``             in   1      clk         west   scan shift enable
``scan_mode``           in   1      static      west   test mode
``scan_in``             in   9      clk         west   chains 0 to 7 on clk, chain 8 on ring_clk
``scan_out``            out  9      clk         east
======================  ===  =====  ==========  =====  ==========================================

Every stream port is registered at the port. Each stream keeps its ``tready``
on its neighbour's side.

Streams
-------

All four streams are AXI4-Stream. A beat transfers in a cycle where ``tvalid``
and ``tready`` are both high. A row is 256 beats, and ``tlast`` marks its last
beat. Input streams accept beats only while a pass that reads them runs, and
only as many as the pass needs: S rows of ``s_frame`` in an alignment or
blending pass, and R rows of ``s_map`` in a smoothing pass, a blending pass or
an alignment pass with k above 0. Output streams send exactly R rows a pass,
on ``m_pix`` in the last blending pass and on ``m_map`` otherwise.

With both inputs always valid and both outputs always ready, the engine takes
one frame beat every cycle at any step, and the map at the rate that the frame
lead allows. The workload measures this on the stream that paces each pass
(the frame in alignment and blending passes, the map in the smoothing pass) as
its pixels per 1000 cycles, from the first to the last accepted beat of that
stream in each pass, summed over the passes. It must reach 1950.

Misplaced tlast
~~~~~~~~~~~~~~~

The engine counts beats itself and does not use ``tlast`` to frame a row. An
input ``tlast`` that is high on any beat but the 256th of a row, or low on the
256th, sets the sticky flag ``frame_tlast`` or ``map_tlast`` in ``ERRORS``.
The beat is used as if ``tlast`` were right, and the pass goes on. Output
``tlast`` is always high on exactly the 256th beat of each row.

Frame lead
~~~~~~~~~~

In an alignment pass with k above 0 and in a blending pass, the engine must be
given the frame ahead of the map. For map row j the DMA must be able to send
the first L(j) frame rows before it has sent all of map row j, with L(j) as the
specification gives it (section Frame lead over the map). A DMA that holds the
frame back further can deadlock the pass. Never hold the map back to wait for
the frame: the engine can need map row j before it has taken L(j) - 1 frame
rows. The engine never needs a later frame row before map row j is complete.

Configuration ring
------------------

The ring carries one byte a ``ring_clk`` cycle with a frame flag. Each byte
passes two register stages, one at the ``ring_in`` pins and one at the
``ring_out`` pins, so a byte that enters in cycle t leaves in cycle t + 2. A
packet is three bytes with ``ring_in_frame`` high, after at least one byte with
the flag low (or after the ring reset):

====  ======================================================
byte  content
====  ======================================================
0     bit 7: 1 write, 0 read; bits 6:0: node address
1     register address
2     write data, or read data as the packet leaves the node
====  ======================================================

The node address of ``fse_top`` is 0x15. A packet for another address leaves
unchanged. A read to this node replaces byte 2 with the register's value. A
write stores byte 2 and passes the packet unchanged. A framed byte beyond the
third passes unchanged, and a frame of fewer than three bytes does nothing. A
read of an address that is not in the register map returns 0x00, a write to
one is ignored, and both set ``bad_address``.

Registers
~~~~~~~~~

Addresses 0x00 to 0x1F hold the shadow parameter set, which the ring can
write at any time. Each multi-byte field is little-endian. The set that a
pass uses is the one that was in the shadow registers when its command was
written.

=========  ============  ======  ====================================================
address    name          bits    meaning
=========  ============  ======  ====================================================
0x00       PASS_KIND     1:0     0 alignment, 1 smoothing, 2 blending, 3 not used
0x01       SLICE         4:0     slice index k
0x02       SLICES        4:0     N - 1
0x03-0x04  ROWS          10:0    R - 1 (output and map rows)
0x05-0x06  SRC_ROWS      11:0    S (source rows)
0x07-0x09  X_START       16:0    horizontal start, 1.16 fixed point, below 2.0
0x0A-0x0C  Y_START       16:0    vertical start, 1.16 fixed point, below 2.0
0x0D-0x0E  X_STEP        11:0    horizontal step fraction f
0x0F-0x10  Y_STEP        11:0    vertical step fraction f
0x18-0x1F  RANGE         63:0    range table, entry e in bits 4e+3:4e
0x20       COMMAND       1:0     write only: bit 0 starts a pass, bit 1 clears the
                                 sticky flags; reads 0x00
0x21       STATUS        7:0     read only; a write is ignored; see below
0x22       ERRORS        2:0     read only; a write is ignored; see below
0x23       ACCEPTED      7:0     read only; a write is ignored; commands accepted
                                 since the core reset, modulo 256
0x24       COMPLETED     7:0     read only; a write is ignored; passes completed
                                 since the core reset, modulo 256
0x25       ID            7:0     read only; a write is ignored; 0xF5
=========  ============  ======  ====================================================

Bits of a field that the table does not list read 0 and ignore writes.
Addresses 0x11 to 0x17 and from 0x26 up are unmapped. The shadow registers are
cleared by the ring reset.

=====  ================  ==========  ==================================================
bit    STATUS field      kept by     meaning
=====  ================  ==========  ==================================================
0      busy              core        a pass is running
1      queue_full        core        the core holds a queued command
2      transfer_busy     ring        a command is crossing to the core
3      overrun           ring        sticky: a command was refused
4      bad_address       ring        sticky: an unmapped register was accessed
5      core_reset_seen   core        sticky: the core reset was asserted
6      ring_reset_seen   core        sticky: the ring reset was asserted
7      core_in_reset     ring        the ring side sees the core reset asserted
=====  ================  ==========  ==================================================

=====  ================  ==============================================================
bit    ERRORS field      meaning (sticky, kept by the core)
=====  ================  ==============================================================
0      frame_tlast       a misplaced or missing ``s_frame_tlast``
1      map_tlast         a misplaced or missing ``s_map_tlast``
2      parameter         a command failed its parameter check and was dropped
=====  ================  ==============================================================

Core fields reach the ring side through the status handshake, a few ring
cycles after they change. Until the first status transfer after the ring
reset, which takes about six ring cycles, STATUS bits 0, 1, 5 and 6, ERRORS,
ACCEPTED and COMPLETED are undefined. ``core_reset_seen`` is set by every core
reset. ``ring_reset_seen`` is cleared by the core reset and set whenever the
core, out of reset, sees the ring reset asserted, so after power-up it is set
only if the ring domain leaves reset (the second ring_clk edge after
``ring_rst_n`` rises) after the core domain does (the second clk edge after
``rst_n`` rises); within about two clk cycles of each other either value can
be read. You should clear both when you set the engine up.

Commands
--------

A write to COMMAND with bit 0 or bit 1 set starts a command transfer. If the
transfer register is free, the shadow set and the command bits are copied into
it, and it stays frozen until the core acknowledges it. If the transfer
register is busy, or the ring side sees the core in reset, the command is
refused and ``overrun`` is set. Later shadow writes never change a command
that has been written.

The core takes the transfer into its queue when the queue has room, or at
once if the command only clears flags. A command is accepted at that moment:
``ACCEPTED`` counts it, and nothing but a core reset can cancel it. Bit 1
clears ``overrun`` and ``bad_address`` on the ring side when the command is
written (a refused command clears nothing), and the core's sticky flags (``core_reset_seen``,
``ring_reset_seen``, ``ERRORS``) when the core accepts it.

The core runs one pass at a time and queues one more. A command written while
a pass runs goes into the queue. A further command waits in the transfer
register until the queue frees, and any command after that is refused. So at
most three commands are held: the running pass, the queued one and the one in
transfer.

When a pass starts, its parameter set is checked. A pass kind of 3, a slice
index k above N - 1, an S of 0, or, for alignment and blending passes, an S
below py(R - 1) + 3, drops the pass: no stream moves, ``parameter`` is set,
and the next queued command starts. A pass queued behind it takes the beats
that the DMA offers for the dropped pass, so queue a command only behind one
whose set passes this check. A dropped pass does not count as completed.

Handshake
~~~~~~~~~

The command crossing is a four-phase request and acknowledge handshake. The
ring side raises ``request`` in the cycle after the command byte is taken. The
core samples it through two flops, takes the payload and raises ``acknowledge``.
The ring side sees the acknowledge through two flops and lowers the request,
and the core then lowers the acknowledge. The transfer register is free again
when the ring side sees the acknowledge low. The status crossing uses the same
protocol in the other direction and repeats without pause, so status is never
more than about six ring cycles old. The payload registers on both sides have
no reset.

Resets
------

==================  ===============================================================
event               outcome
==================  ===============================================================
core reset          the running pass ends at once, the queue empties, every clk flop
                    returns to its reset state, ``tready`` and ``tvalid`` of every
                    stream are low from the assertion until a new pass, ACCEPTED and
                    COMPLETED return to 0, ERRORS clears, and ``core_reset_seen`` is
                    set
ring reset          the shadow registers clear, ``overrun`` and ``bad_address``
                    clear, the ring outputs are low, a packet in flight is lost,
                    ``ring_reset_seen`` is set in the core, and the running pass, the
                    queue and accepted commands are untouched
==================  ===============================================================

Each reset must be asserted for at least 160 ns (four ring_clk periods). It
is released through a two-flop synchronizer in its own domain, so the domain
works from the second rising edge of its clock after the reset input rises.
The ring node takes a packet whose first byte arrives on that second edge or
later. After a core reset the streams stay idle until a command starts a
pass. In ``scan_mode`` the synchronizers are bypassed.

Reset during a command transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the outcome of each reset for each phase of a transfer. A
command's fate can always be read back: ACCEPTED tells whether the core took it,
and the reset flags tell which reset intervened.

======================================  ==============================  ==============================
phase when the reset is asserted        ring reset alone                core reset alone
======================================  ==============================  ==============================
before the command byte is taken        command never written           command refused or written as
                                                                        below, by when the ring side
                                                                        sees the reset
request raised, core has not seen it    lost, ACCEPTED unchanged        lost, ACCEPTED 0
request seen within the core's two      either lost or accepted whole;  lost, ACCEPTED 0
synchronizer cycles                     ACCEPTED tells which
core has taken it (acknowledge high)    accepted, it runs               lost with the queue
ring side has seen the acknowledge      accepted, it runs               lost with the queue
======================================  ==============================  ==============================

With both resets together, every command not yet accepted is lost, the core
loses its queue and pass, ``core_reset_seen`` is set, and ``ring_reset_seen``
if the ring reset ends after the core reset. In no case does a command run
with a parameter set other than the one written with it, because neither
payload register is ever reset. A ring reset clears the ring side's request
at once, and the core sees it through its synchronizer. A core reset
clears the acknowledge at once, and the ring side clears its request
synchronously when it sees ``core_in_reset``, two ring cycles later. Because
the reset lasts at least 160 ns, the core never sees a stale request once it
leaves reset.

A command written while the ring side shows ``core_in_reset`` is refused with
``overrun``. A command written in the two ring cycles before the ring side
sees the core reset is lost. Either way ``core_reset_seen`` tells you to
restart the stripe from alignment pass 0 with the whole shadow set rewritten.

Scan
----

``scan_mode`` high enables every clock gate through its test input and bypasses
both reset synchronizers, so both resets act directly. With ``scan_en`` high,
every flop shifts on its own clock from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 7 hold the clk flops and chain 8 the ring_clk flops. The chains
are stitched in the layout, where each chain's last flop reaches ``scan_out``
through an AND gate with ``scan_mode``. ``scan_out`` is therefore low
whenever ``scan_mode`` is low, from reset on, and in the RTL it is tied low.
