Lathebed-FSE specification
==========================

Lathebed-FSE merges a focal burst of N slices (1 to 32) into one all-in-focus
image. It is one hardened level, ``fse``, whose top module is ``fse_top``, on
sky130hd with fourteen ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. The core
clock ``clk`` runs at 110 MHz (9.09 ns) at ss_100C_1v60. The configuration ring
runs on its own clock ``ring_clk`` at 25 MHz (40 ns), asynchronous to ``clk``.

This document is the specification. Ports, registers, the ring packet and the
outcome of every collision are in the interface specification. The model in
``model/`` follows this document bit for bit, and the testbench checks the RTL
against the cases that it writes.

Stripes and passes
------------------

The fetch DMA cuts each 2448 x 2048 frame into six stripes of 512 pixels, at a
pitch of 408 pixels, with a 52-column halo on each side. A stripe row is 256
beats of two pixels and fills one SRAM row of 256 words exactly.

Each stripe takes 2N + 1 passes, and each pass is started by one command from
the ring.

============  =====  =========================================  ===============================
pass          count  reads                                      writes
============  =====  =========================================  ===============================
alignment k   N      slice k on ``s_frame``, the alignment map  alignment map on ``m_map``
                     on ``s_map`` (not for k = 0)
smoothing     1      alignment map on ``s_map``                 depth map on ``m_map``
blending k    N      slice k on ``s_frame``, depth map on       depth map on ``m_map``, or the
                     ``s_map``                                  composite on ``m_pix`` for
                                                                k = N - 1
============  =====  =========================================  ===============================

A pass produces R output rows (``ROWS``, 1 to 2048) of 512 pixels. An alignment
or blending pass reads exactly S source rows (``SRC_ROWS``) of its slice, and
every pass that reads the map reads exactly R map rows. Every output stream
carries exactly R rows of 256 beats.

After a clk reset during a pass, the map in memory is in an unknown state,
because an interrupted alignment or blending pass may have written part of its
output over its input. You must restart the stripe from alignment pass 0
unless the interrupted pass wrote to a separate map buffer and its input map is
intact. A blending pass run twice on the same map adds its slice twice, and
an alignment pass run twice makes its slice its own runner-up.

Pixel and word formats
----------------------

A frame beat holds two 4:2:2 pixels. A map beat holds two 32-bit map words, the
even pixel's in bits [31:0] and the odd pixel's in [63:32]. A composite beat has
the frame beat's layout.

=============  =====================================================================
word           bits
=============  =====================================================================
frame beat     Y0 [7:0], Cb [15:8], Y1 [23:16], Cr [31:24]
alignment map  guide luma [31:24], best slice [23:19], best score [18:9],
               runner-up score [8:0]
depth map      depth (5.5 fixed point) [31:22], luma sum [21:11], chroma sum [10:0]
=============  =====================================================================

Edge rule
~~~~~~~~~

Every window replicates the nearest pixel at the stripe's four edges. An index
below 0 reads index 0, and an index past the last row or column reads the last
one. In the formulas below ``clampc(c)`` limits a column to 0..511,
``clampr(r)`` limits an aligned row to 0..R-1, and ``clamps(s)`` limits a source
row to 0..S-1.

Resampler
---------

Each slice is resampled into the reference geometry. The step in each direction
is 1 + f/65536, where f (``X_STEP``, ``Y_STEP``) is 0 to 4095. The start
(``X_START``, ``Y_START``) is an unsigned 1.16 fixed-point value below 2.0. The
DMA starts each slice's window at the even column and the row at or below the
first output pixel's source coordinate, and the start register holds the
remainder.

Coordinates are counted in units of 1/65536 pixel. Output column i (0 to 511)
and output row r (0 to R-1) sample the source at::

    x(i) = X_START + i * (65536 + X_STEP)
    y(r) = Y_START + r * (65536 + Y_STEP)
    px(i) = x(i) >> 16      phx(i) = (x(i) >> 11) & 31
    py(r) = y(r) >> 16      phy(r) = (y(r) >> 11) & 31

In the RTL each coordinate is a first-order accumulator: a 16-bit fraction to
which the step fraction is added every pixel (or row), whose carry advances the
pointer by one pixel (or row) beyond the unit step. Two lanes advance the
horizontal accumulator by two pixels a cycle. The accumulators are exact, so
the pointer and the phase equal the formulas above for every i and r.

Bicubic luma
~~~~~~~~~~~~

Luma uses Keys' cubic convolution (a = -0.5) with 32 phases. For phase p and
t = p/32, the tap weights of source offsets -1, 0, +1 and +2 are K(p, -1),
K(p, 0), K(p, +1) and K(p, +2)::

    K(p, -1) = round(128 * (-0.5 t^3 + t^2 - 0.5 t))
    K(p, +1) = round(128 * (-1.5 t^3 + 2 t^2 + 0.5 t))
    K(p, +2) = round(128 * (0.5 t^3 - 0.5 t^2))
    K(p,  0) = 128 - K(p, -1) - K(p, +1) - K(p, +2)

where round(v) is floor(v + 1/2) on the exact rational value. The table is:

=====  =====  =====  =====  =====     =====  =====  =====  =====  =====
phase  -1     0      +1     +2        phase  -1     0      +1     +2
=====  =====  =====  =====  =====     =====  =====  =====  =====  =====
0      0      128    0      0         16     -8     72     72     -8
1      -2     128    2      0         17     -7     66     77     -8
2      -4     127    5      0         18     -7     61     83     -9
3      -5     126    8      -1        19     -6     55     88     -9
4      -6     123    12     -1        20     -6     50     93     -9
5      -7     120    16     -1        21     -5     44     98     -9
6      -8     118    20     -2        22     -4     38     103    -9
7      -9     115    24     -2        23     -4     34     107    -9
8      -9     111    29     -3        24     -3     29     111    -9
9      -9     107    34     -4        25     -2     24     115    -9
10     -9     102    39     -4        26     -2     20     118    -8
11     -9     98     44     -5        27     -1     15     121    -7
12     -9     93     50     -6        28     -1     12     123    -6
13     -9     88     55     -6        29     -1     9      125    -5
14     -9     83     61     -7        30     0      5      127    -4
15     -8     77     66     -7        31     0      2      128    -2
=====  =====  =====  =====  =====     =====  =====  =====  =====  =====

The filter is applied vertically first, with one rounding after each
direction. For source luma ``Ys[s][c]`` and aligned luma ``A[r][i]``::

    V(r, c)  = sum over j in -1..2 of K(phy(r), j) * Ys[clamps(py(r) + j)][clampc(c)]
    Vr(r, c) = (V(r, c) + 64) >> 7                       (arithmetic shift)
    H(r, i)  = sum over j in -1..2 of K(phx(i), j) * Vr(r, clampc(px(i) + j))
    A[r][i]  = min(255, max(0, (H(r, i) + 64) >> 7))

Vr lies in -32..287 and fits a 10-bit signed value.

Bilinear chroma
~~~~~~~~~~~~~~~

Cb and Cr are sampled once for each pixel pair, at column n = 0..255 of the
chroma rows (``Cbs[s][n]``, ``Crs[s][n]``). Output pair m (pixels 2m and
2m + 1) takes its chroma at the even pixel's coordinate::

    xc(m)  = x(2m) >> 1
    pc(m)  = xc(m) >> 16        phc(m) = (xc(m) >> 11) & 31
    C(r, m) = ( (32 - phy) * (32 - phc) * Cs[clamps(py)][clamp(pc)]
              + (32 - phy) * phc        * Cs[clamps(py)][clamp(pc + 1)]
              + phy        * (32 - phc) * Cs[clamps(py + 1)][clamp(pc)]
              + phy        * phc        * Cs[clamps(py + 1)][clamp(pc + 1)]
              + 512 ) >> 10

with phy = phy(r), py = py(r), and clamp limiting a chroma column to 0..255.
The result lies in 0..255.

Source rows and the line buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Output row r needs source rows py(r) - 1 to py(r) + 2. Because every step is at
least 1, py advances by one or two rows from one output row to the next, and
each arriving source row completes at most one output row: row r is produced
while source row py(r) + 2 arrives. Only the top edge is clamped (row -1 reads
row 0). A pass must supply the rows that the last output row needs::

    S >= py(R - 1) + 3

A command with a smaller S fails its parameter check (see the interface
specification). Rows beyond py(R - 1) + 2 are read and dropped.

The source line buffer holds three rows in src0 to src2, and the arriving row is
the fourth row of the window. The stored rows are read one word per cycle in
step with the arriving row, into a prefetch window of 17 words for each of the
four rows. The arriving row is written over the oldest row a few words behind
the prefetch pointer, so port 0 writes and port 1 reads in the same cycle at
different addresses. The output pair trails the input by up to 17 beats; at a
step above 1 some output pairs need two new words, and the pairs at the end of
the row, which reuse only the saturated last column, repay them. The input
never stalls at any step.

Focus measure
-------------

For each aligned pixel the modified Laplacian at spacings 1, 2 and 3 is summed
into the energy E, which lies in 0..3060::

    ML(s) = |2A[r][c] - A[r][clampc(c - s)] - A[r][clampc(c + s)]|
          + |2A[r][c] - A[clampr(r - s)][c] - A[clampr(r + s)][c]|
    E[r][c] = ML(1) + ML(2) + ML(3)

The energy is summed over a 5 x 5 window into the 17-bit score sum (its
largest reachable value is 53,550)::

    T[r][c] = sum over dr, dc in -2..2 of E[clampr(r + dr)][clampc(c + dc)]

Aligned luma is stored two rows per word in luma0 to luma2, each row in one
half-word written with ``wmask0``, so a read gives six stored rows and the
arriving row makes a seventh. The energy buffer holds four rows in energy0 to
energy3 (two 16-bit energies a word), and the arriving energy row completes the
5 x 5 sum. The rows at the bottom of the stripe, whose windows reach past the
last aligned row, are computed from the buffers after the last row has arrived.

Score code
~~~~~~~~~~

The best score is a 10-bit monotonic code of T, with six mantissa bits::

    code(T) = T                                          if T < 64
    code(T) = ((m - 5) << 6) | ((T >> (m - 6)) & 63)     otherwise, m = floor(log2 T)

Its largest reachable value is 680. The runner-up score is a 9-bit code on the common
scale ``code >> 1``, so a demoted best keeps its order.

Map update
----------

For alignment pass k, the new score of the pixel in row r and column i is
c = code(T[r][i]), and its guide luma is g = A[r][i]. The incoming word (guide G, best slice B_k, best score B,
runner-up U) is updated as follows:

==============  ============================================================
case            output word (guide, best slice, best score, runner-up)
==============  ============================================================
k = 0           (g, 0, c, 0); ``s_map`` is not read
k > 0, c > B    (g, k, c, max(U, B >> 1))
k > 0, c <= B   (G, B_k, B, max(U, c >> 1))
==============  ============================================================

Ties keep the earlier slice. The guide luma is the best slice's luma.

Smoothing
---------

Each alignment word becomes a 16-bit buffer entry of luma (the guide, 8 bits),
index (the best slice, 5 bits) and confidence (3 bits)::

    conf = min(7, max(0, (B >> 1) - U) >> 3)

smooth0 to smooth3 hold four rows of entries, and the arriving row completes
the 5 x 5 window. Every tap t of the window (clamped at the edges) is weighted
against the centre entry::

    w(t)  = conf(t) * RANGE[|luma(t) - luma(centre)| >> 4]
    W     = sum of w(t)                 (at most 2625)
    P     = sum of w(t) * index(t)      (at most 81375)
    depth = index(centre) << 5                        if W = 0
    depth = floor((32 * P + (W >> 1)) / W)            otherwise

RANGE is the 16-entry table of 4-bit weights written over the ring. The depth
lies in 0..992 and is the weighted mean of the indices in 5.5 fixed point. A
pipelined divider produces it. The output word is (depth, 0, 0). The two rows
at the bottom of the stripe are computed from the buffers after the last row
has arrived.

Blending
--------

Blending pass k of N folds slice k's aligned luma and chroma into the sums of
the depth word. For pixel p of a pair (p = 0, 1) with depth d(p)::

    wl(p) = max(0, 32 - |d(p) - 32k|)
    dm    = (d(0) + d(1)) >> 1
    wc    = max(0, 32 - |dm - 32k|)
    L'(p) = min(2047, L(p) + ((wl(p) * Y(p) + 2) >> 2))
    C'(0) = min(2047, C(0) + ((wc * Cb + 2) >> 2))
    C'(1) = min(2047, C(1) + ((wc * Cr + 2) >> 2))

Cb and Cr of a pair share one weight, taken from the pair's mean depth, so that
a depth edge inside a pair can never take Cb from one slice and Cr from
another. Both chroma samples of such a pair are mixed from the same slices in
the same proportions. For k below
N - 1 the output word is (d(p), L'(p), C'(p)) on ``m_map``. The last pass
(k = N - 1) writes the composite on ``m_pix`` instead::

    Y0 = min(255, (L'(0) + 4) >> 3)     Cb = min(255, (C'(0) + 4) >> 3)
    Y1 = min(255, (L'(1) + 4) >> 3)     Cr = min(255, (C'(1) + 4) >> 3)

Units and pipeline
------------------

Every pass moves two pixels per clock in two pixel lanes. ``LANES`` is the
sizing parameter of ``fse_top``, and two lanes is the only built and verified
configuration: ``fse_top`` stops elaboration with an error for any other value.
One lane would take twice the cycles and save no die area, because the two
SRAM columns set the outline and the cells only fill the channels between
them. With two lanes the design synthesizes to about 55,000 cells, the planned
size, and the limits allow at most twice that.

==================  =============================================  =================
unit                function                                       SRAMs
==================  =============================================  =================
``fse_ring``        ring node, register file, ring_clk domain
``fse_ctrl``        command queue, pass sequencing, status,
                    crossings
``fse_stream_in``   frame and map input registers, framing checks
``fse_resample``    accumulators, source line buffer, bicubic      src0 to src2
                    luma, bilinear chroma
``fse_focus``       aligned luma buffer, modified Laplacian,       luma0 to luma2,
                    energy buffer, 5 x 5 sum                       energy0 to energy3
``fse_mapupd``      best and runner-up update, guide luma
``fse_smooth``      smoothing buffer, edge-aware filter, divider   smooth0 to smooth3
``fse_blend``       depth weights, accumulation, packing
``fse_stream_out``  map and composite output registers
==================  =============================================  =================

Wrappers stand between the units and the kit: ``fse_sram`` (one macro),
``fse_clock_gate`` (``sky130_fd_sc_hd__sdlclkp``), ``fse_sync`` (two flops) and
``fse_reset_sync``. Each datapath unit has its own clock gate, enabled while a
pass that uses it runs, and an idle macro keeps its chip selects high.

Internal streams
~~~~~~~~~~~~~~~~

Units pass data on valid and ready handshakes, one beat (two pixels) a
transfer, in raster order. Every unit registers the stall at its input behind a
skid buffer (``fse_skid``), so back-pressure never crosses the die in one
cycle. Each unit counts rows and beats itself from the start of the pass.

=============  =====================  ===================================  ======
stream         from, to               data                                 rows
=============  =====================  ===================================  ======
source         stream_in, resample    frame beat (32 bits)                 S
map in         stream_in, mapupd,     map beat (64 bits)                   R
               smooth or blend
aligned        resample, focus or     luma {Y1, Y0}, chroma {Cr, Cb}       R
               blend
score          focus, mapupd          sums {T1, T0} (2 x 17), guide        R
                                      {A1, A0}
map out        mapupd, smooth or      map beat, or a composite beat in     R
               blend, stream_out      bits [31:0]
=============  =====================  ===================================  ======

``fse_ctrl`` gives every unit a one-cycle ``pass_start`` and a parameter set
that holds still until the next ``pass_start``. The pass ends when
``fse_stream_out`` has sent the last beat and ``fse_stream_in`` has taken every
input beat of the pass.

Pipeline rules
~~~~~~~~~~~~~~

Every macro read is registered by a flip-flop at the macro's ``dout1`` pins,
because the read data arrives after the falling edge and the pin drives at most
28 fF. A bus that travels more than about 1 mm gets a register stage on the
way. Multipliers are split over two stages. Each pipeline stage holds at most
five adder levels (about 6.0 ns at ss), which leaves room for the flip-flop
overheads, the setup uncertainty, the derates and the ECO's capacitance rise.

Frame lead over the map
~~~~~~~~~~~~~~~~~~~~~~~

The frame and the map are independent streams, and the DMA must serve both at
once. The engine takes map row j after a bounded number of frame rows, so the
frame leads the map. For map row j (0 to R - 1) the DMA must be able to send
the first L(j) frame rows before it has sent all of map row j::

    alignment:  L(j) = min(S, py(min(j + 5, R - 1)) + 4)
    blending:   L(j) = min(S, py(j) + 4)

Map row j of an alignment pass is needed when aligned row j + 5 completes the
focus windows. The lead L(j) - j grows from 9 rows at the top of a stripe to
136 to 138 rows at its bottom at the largest step, depending on Y_START.

Clocks, resets and modes
------------------------

=======  =======  ========  =============  ===========
mode     clk      ring_clk  scan_en        scan_mode
=======  =======  ========  =============  ===========
func     9.09 ns  40 ns     0              0
shift    40 ns    40 ns     timed input    1
=======  =======  ========  =============  ===========

In ``shift`` only ``scan_mode`` is held by case analysis, and ``scan_en``
stays a timed input with the 18 ns budget. In ``scan_mode`` the reset
synchronizers are bypassed and the five unit clock gates of the RTL are
enabled through their test input. The 120 MHz grade's netlist adds clock
gates that synthesis infers from shared enables, and their test input is
``scan_en``: they open on every edge while the chains shift, and in capture
and in ``func`` they follow their enables, so that the enable logic stays
under test. Eight scan chains run on ``clk`` and one on ``ring_clk``, each under
2,000 flops, stitched by location after placement.

The two clocks are asynchronous. ``ring_clk`` can stop while passes run, and
``clk`` while the core is idle; the handshakes wait until both run. Commands
and status cross between them through request and acknowledge handshakes over
``fse_sync``, each crossing bounded by a 9.09 ns maximum delay. The payload
registers of both handshakes have no reset, so a reset can never change a
payload while the other domain samples it. The interface specification gives the protocol and the outcome of
each reset in each cycle of a transfer.

Each reset is asserted asynchronously and released through ``fse_reset_sync``
in its own domain. The other domain sees it only through a synchronizer, as a
synchronous clear of its side of the handshakes. Each reset must be held for at
least 160 ns (four ring_clk periods), which covers the other domain's two-flop
synchronizer, its handshake clear, and the own domain's two-flop release.

Floorplan
---------

The outline is 3:1 with the long axis north to south. The starting
utilization is the cell area after the scan swap, taps included, over the
placeable core (the core less the macros, their halos and the corridors).

The macros stand in two columns of seven, one along the west core edge and
one along the east, with 64.8 um channels between them. The macro pitch along
a column is then 397.5 + 64.8 = 462.3 um, which is 67 times the 6.9 um grid,
and the first top edge is placed 0.8 to 1.5 um above a grid line. The macros
are placed unrotated and mirrored so that their port 0 pins face the central
channel. A placement-blocked corridor of at least 15 um is left outside each
column for the port 1 pins on the outer side.

===  ========  ========  ==========================================
row  west      east      logic beside it
===  ========  ========  ==========================================
1    src0      src1      ring node, control, frame input, resampler
2    src2      luma0     resampler, blend, composite output
3    luma1     luma2     modified Laplacian
4    energy0   energy1   5 x 5 sum, map input
5    energy2   energy3   map update, map output
6    smooth0   smooth1   smoothing filter
7    smooth2   smooth3   divider, south end
===  ========  ========  ==========================================

The last column is the plan. The placer follows timing, not the table, and
``make final`` reports where each unit's cells stand, by macro row, from the
placed DEF (``scripts/unit_rows.py``, ``unit_rows.txt`` beside the placement
picture by unit). The ECO database keeps the baseline's placement. In the
release 1.2 builds the units stood as follows, with the share of each unit's
logic cells in each region that holds at least 10% of them:

=================  ===========  =============================  =============================
unit               plan         baseline and ECO database      120 MHz grade
=================  ===========  =============================  =============================
ring node          row 1        row 5 (99%)                    row 5 (99%)
control            row 1        row 5 (95%)                    row 5 (88%), row 4 (12%)
frame input        row 1        row 4 (57%), north end (24%),  row 4 (48%), north end (27%),
                                row 3 (16%)                    row 3 (20%)
resampler          rows 1, 2    north end (90%)                north end (92%)
focus unit         rows 3, 4    row 2 (53%), row 1 (27%),      row 1 (46%), row 2 (37%),
                                row 3 (18%)                    row 3 (15%)
map update         row 5        row 3 (42%), row 1 (28%),      row 3 (52%), row 2 (39%),
                                row 2 (16%), row 4 (15%)       row 4 (10%)
smoothing filter   rows 6, 7    south end (59%), row 6 (15%),  south end (57%), row 6 (14%),
                                row 7 (12%)                    row 7 (11%)
blend              row 2        row 3 (67%), row 1 (13%),      row 3 (56%), row 2 (23%),
                                row 4 (13%)                    row 1 (16%)
output registers   rows 2, 5    row 4 (70%), row 3 (30%)       row 4 (60%), row 3 (34%)
outside the units  every row    south end (16%), north end     north end (19%), south end
                                (14%), row 7 (13%), row 6      (16%), row 4 (11%), row 7
                                (12%), row 2 (11%), row 4      (11%), row 6 (10%), row 2
                                (11%), row 3 (10%)             (10%)
=================  ===========  =============================  =============================

The rows differ from the plan because the placer shortens the pipeline's
wires, not because a guide was missing. Guiding every unit to its planned
rows cost the grade 4.8 ns of setup at placement and overflowed global
routing (trial f3 of ``runs/fast-guides.rst``), and a guide for the focus
unit's 5 x 5 sum alone cost 0.66 ns (trial cg1 of ``runs/fast-power.rst``). The resampler fills the north end beside src0 and src1,
and the smoothing filter the south end and rows 6 and 7. The focus unit sits
in the central channel of rows 1 to 3, by luma0 to luma2 but about 800 um
north of the energy macros, whose read strips alone stand in rows 4 and 5.
The ring node and the control sit together at row 5, about 2 mm south of the
ring input pins, the map update in rows 2 and 3, and the map and composite
output registers by row 4. Every macro's read registers are fenced at its
pins wherever its unit stands, so the longer wires run from register to
register.

Logic fills the central channel and the two end regions. The macro channels
hold only the strips of read registers beside each macro's ``dout1`` pins,
repair buffers and wires, because logic spread into them had to cross the
columns' inner edges, where the channels have too few horizontal tracks.

Stream pins stand on the west and east edges in front of the channel or end
region nearest the unit that they feed, and each 64-bit map stream is spread
over two channels. The clock and ring input pins are on the north edge and the
ring output on the south. Signals route on met1 to met4 and power on met4 and
met5. Horizontal met5 straps are fed at their west and east ends, where the
chip's grid meets the block. The static drop limit is 3% per rail, with each
SRAM counted at 5 mW.

Clock tree
----------

Each clock enters at the north edge and runs down a trunk in the central
channel: five ``clkbuf_16`` stages, about 440 um apart, from the pin to the
core's middle, ``clk`` and ``ring_clk`` in lanes 24 um apart. One tree is
built below each trunk's last stage, and it balances the macros' clock pins
with the flops. The trunk is placed by the clock tree stage and kept
don't-touch, so that the tree builder and the repairs leave it as placed.

At every corner (ss, ff and tt, each with its own extraction rules) each SRAM
clock pin must arrive within 0.5 ns of the mean arrival at the ``clk`` flops.
A later macro clock takes from the 3.3 ns left after a read, and an earlier
one from the hold margin at the address and data pins. ``make clock-report``
measures the insertion delay and skew of each clock and the macros' offsets,
and fails on a miss. It times OpenROAD's extraction of the routed DEF, the
extractor that sign-off runs: the layout tool's own extraction reads long
clock wires faster, by 0.24 ns on the 120 MHz grade's longest gated branch
(``runs/fast-power.rst``, section "Sign-off's extraction"). On OpenROAD's
extraction the release 1.0 layout, which stays frozen, has the smoothing
filter's SRAM clock pins up to +0.586 ns from the flops' mean at ss, over
the 0.5 ns bound, where the layout tool's extraction had given +0.478 ns; the
bound is open for the baseline in ``signoff/pending``. Sign-off's timing,
on the same extraction, meets setup and hold with those arrivals. Sign-off
holds the port registers to its own window around the mean.

Reset trees
-----------

Each synchronized reset reaches its flops through a buffer tree that the
placement stage builds by location, so that no reset crosses the die through
a serial chain of repair buffers. After global placement the buffers that the
placer put behind each synchronizer are removed, and its inverters kept, so
that each sink keeps its polarity. The sinks of every wide net behind the scan
bypass mux are then split by recursive bisection along the longer side of
their spread:

=====  =======================  ==========  =====================
level  loads                    buffer      span of one net
=====  =======================  ==========  =====================
leaf   up to 12 flops           ``buf_8``   about 100 um
1      up to 4 leaves           ``buf_12``  about 300 um
2 up   2 buffers of the level   ``buf_16``  up to half the die
       below, up to one root
=====  =======================  ==========  =====================

The core reset's 765 sinks hang on one inverter's net and take six levels.
The ring reset's sinks stand behind eight inverters, from synthesis and the
placer, on nets of 13 to 23 sinks, and take two levels each.
The trees' buffers and nets are kept don't-touch, because the repairs would
otherwise cut their long nets into chains along the route. The sizes keep
every tree net under 0.65 ns of slew at ss, which leaves room for the late kit's
added wire capacitance under the 0.75 ns limit. The trees add no clock cycle,
so the reset lengths above are unchanged.

Timing budget
-------------

At ss a full adder or a mux4 takes about 1.2 ns. A scan flop (``sdfxtp_1``)
costs 0.72 ns of clock-to-output and 0.46 ns of setup, and a scan flop with an
enable (``sedfxtp_1``) 0.90 and 0.92 ns. The period less the setup uncertainty
(0.27 ns), these overheads and the 5% derate leaves about 7.2 ns with plain
flops and 6.6 ns with enable flops, so a stage holds five adder levels
(6.0 ns). Stalls are taken by clock gates where they can be, rather than by
enable flops on deep paths.

A macro read arrives about 5.1 ns after the rising edge (the falling edge, a
0.48 ns read, and the 10% derate on the typical-only view), which leaves about
3.3 ns to the capture flop. An input port leaves 5.2 ns to its first register,
and an output 4.7 ns from its last. Every port is registered at the port.
Figures that rest on the SRAM's typical-only view are estimates.

Kit update
----------

The foundry's late kit release bans the xor3, xnor3 and mux4 families, and
drive-1 nand4, nor4, and4 and or4 with their b and bb forms. It also raises the
wire capacitance by 10% on met1 to met3 and 6% on met4 and met5. A script
derives the updated kit from the installed one. The design is closed and
frozen on the installed kit, and the update then goes in as an ECO on the
frozen routed database, which leaves at least 95% of the frozen standard cells
unmoved. Every synthesis and layout records its count of banned instances,
which must be at most 2% of the cells at RTL freeze. If the count is over
that, the mux4 family goes on the synthesis don't-use list first.

``make kit`` derives the updated kit into ``build/eco/kit/``: each corner's
Liberty without the banned cells, and the technology LEF and each corner's
extraction rules with the raised capacitance. ``make eco`` runs the ECO on the
frozen layout in ``build/layout/`` and writes its views to ``build/eco/``. It
swaps each banned drive-1 four-input gate for its drive-2 twin, which has the
same pins, and splits each ``xnor3`` into an ``xor2`` and an ``xnor2`` on its
place. The timing repairs leave clock nets alone, so a clock buffer whose
output slew on the updated rules exceeds 0.56 ns (three quarters of the limit)
gets a ``clkbuf_16`` beside its loads first. These cells are legalized with
every other cell locked, their nets are routed again, and timing, slew and
load are repaired on the updated extraction rules with 30% of the slew limit
and 10% of each load limit in hand. The flow's antenna and final stages then run on the ECO's
layout. ``make signoff-eco`` judges it on the updated kit against the frozen
layout (``signoff/fse_eco.toml``), against the frozen RTL synthesized without
the banned cells (``make eco-synth``). ``make eco-cells`` fails if a banned
cell is left, and ``make eco-handoff`` writes the ECO's hand-off views on the
updated kit.


Speed grade at 120 MHz
----------------------

The 120 MHz grade, level ``fse_fast``, runs ``clk`` at 8.33 ns at ss_100C_1v60
on the updated kit, which is the kit for supply. It is built from the frozen
RTL and drops into the same place in the top level as the 110 MHz builds: the
same outline (1197.84 x 3593.12 um), pins, pin orders, fourteen SRAMs and
ports. Every other target holds as at 110 MHz: hold at ff, 0.27 and 0.05 ns of
uncertainty, the port budgets in ns, the shift mode at 40 ns, the routing and
supply layers, and the 3% drop limit. The RTL does not change, so the
baseline and the ECO database stay as they are and are rebuilt by the same
commands to the same final DEFs (``make release-defs``).

=====================  ====================================================
item                   120 MHz grade
=====================  ====================================================
netlist                the grade's own netlist (``make fast-synth``): the
                       frozen RTL synthesized without the banned cells at the
                       baseline's synthesis aim, with the shared enables that
                       pay on the workload turned into clock gates and the
                       other enable registers mapped to plain flops behind
                       multiplexers, 58,042 cells, proved equal to the RTL
                       (``make fast-equiv``)
kit                    the updated kit of ``make kit`` at ss, tt and ff
constraints            the same files by mode, with ``FSE_CLK_PERIOD`` set to
                       8.33, which sets the ``clk`` period in ``func`` and the
                       crossing and reset bound in both modes
layout                 ``make fast`` into ``build/fast/``, by the flow's own
                       stages with the settings of ``flow/fast/config.tcl``
sign-off               ``signoff/fse_fast.toml`` on the updated kit's corners
=====================  ====================================================

The constraint files take the period from ``FSE_CLK_PERIOD`` and default to
9.09 ns, so the 110 MHz builds read exactly the constraints that they were
closed with. The hand-off copies of both files carry the build's period and
bound as numbers.

Budget at 8.33 ns
~~~~~~~~~~~~~~~~~

The period less the setup uncertainty, the scan flop's 1.18 ns of
clock-to-output and setup, and the 5% derate leaves about 6.5 ns of logic, and
about 5.9 ns with enable flops (1.82 ns of overhead). The five adder levels of
a stage (6.0 ns) therefore fit between plain flops but not always between
enable flops, and the clock tree and the wires must give back what they took
at 9.09 ns. A macro read arrives about 4.7 ns after the rising edge (the
falling edge at 4.17 ns and the derated 0.53 ns read), which leaves about
2.9 ns to the capture flop. An input port leaves 4.7 ns to its first
register, and an output 4.2 ns from its last.

Each setup slack of the ECO database at 9.09 ns shrinks by 0.76 ns at
8.33 ns. The paths that then fail or come close are the smoothing lanes'
range weights and divider, the focus unit's reads of the energy macros, the
frame input's row count into the resampler, and the ``m_pix_tready`` and
``m_map_tready`` inputs to the output registers' enables. The grade is closed
by laying the block out again at 8.33 ns, with repair aimed at the new period,
and by the clock structure below, without a change of logic.

Clock structure
~~~~~~~~~~~~~~~

Each clock runs down the same trunk as at 110 MHz, and the tree builder
builds one tree below each trunk, macros and flops together, with the gated
branches of the datapath units balanced against the free ones and a skew
limit of 0.25 ns on the tree's own estimate, as at 110 MHz.

The grade's goals are a ``clk`` skew at ss of at most 0.30 ns over all flops,
and every SRAM clock pin within 0.30 ns of the flops' mean at ss, tt and ff,
inside the 0.5 ns bound that stays. ``make fast-clock-report`` measures them
on the updated kit at every corner, on OpenROAD's extraction of the routed
layout, and fails on a miss.
The earliest flops are the control's, on free branches near the trunk's end,
and the latest are the resampler's and the smoothing filter's, at the far
ends of their gated branches.

A balance step after the tree was tried: each leaf net whose pins arrived
more than 0.04 ns from the mean on placement wires had its root buffer
resized. It narrowed the spread on placement wires from 0.21 to 0.14 ns, but
the routed skew moved between 0.29 and 0.43 ns from one small change to the
next, because the routed arrivals of the control's leaves lay 0.12 ns further
from the mean than their estimates, and the smaller root buffers took 58
clock pins over the 150 ps slew limit at tt (``runs/fast-clock.rst``). The
grade therefore keeps the tree as built.

The tree builder's balance on placement wires does not hold once the tree is
routed: on the grade's own netlist it left 0.347 ns at ss on the layout
tool's extraction, and 0.58 ns on OpenROAD's. The grade's antenna stage
therefore balances the routed tree (``flow/fast/clock_balance.tcl``) on
OpenROAD's extraction, in passes. Each pass extracts the layout afresh and
sizes the clock cells of ``clk`` below the trunk one step at a time from the
top of the tree down, a cell over the latest pins a size up and one over the
earliest a size down or, at its smallest size, behind a clock delay cell. A
step stands where the spread of the clock pins narrows, or keeps it and draws
pins out of the 50 ps windows at its ends, and where no pin's slew goes over
0.22 ns at ss. The changed cells' nets are then routed again, and the next
pass starts from their routed wires, up to five passes or a derated spread of
0.28 ns. A pass that narrows the spread by less than 5 ps is taken back
whole, and the last pass only sizes, since a delay cell's new nets are timed
without wires until they are routed. The clock report also gives each
corner's largest clock pin slew, and holds every clock pin to 150 ps at tt,
with 135 ps as the tree's aim.

A tree designed by hand was tried: a binary spine down the central channel
to one tap per band of the core, a copy of each clock gate per band of its
sinks, and leaves, mid buffers and drivers of bounded count and span under
each copy. It drew 0.4 mW less than the builder's tree, but its routed
branches lay 0.5 to 0.6 ns apart at ss, so the grade keeps the builder's tree
with the routed balance (``runs/fast-power.rst``).

The tree's insertion delay is not a goal, but the top level balances its
streams to the block's mean clock arrival, so the integration notes give the
grade's latencies beside the ECO database's.

Placement and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is placed as the 110 MHz builds are, by timing, with the read
registers fenced at each macro and the macro channels kept free of logic.
Guiding every unit to its row of the floorplan table was tried, and it cost
4.8 ns of setup and left global routing badly over capacity at placement,
because the table stretches the pipeline from the resampler to the map update
over 2 mm of the central channel and pushes the glue logic and repair
buffers out of the guided rows (``runs/fast-guides.rst``). The units
therefore stand where the timing-driven placer puts them, which is close to
the 110 MHz placement. The stream output registers stand at the east edge of
the central channel, between rows 3 and 5, from where they drive their pins
in the macro channels of rows 1, 4 and 5, and the macro channels keep only the
read-register strips, buffers and wires.

The repairs see no slew on a net that a mode holds by case analysis, and at
8.33 ns they strung the ``scan_mode`` net to the scan output gates with
``inv_1`` cells whose slew sign-off found at 1.8 ns. The grade's antenna
stage therefore times the routed layout once more with ``scan_mode`` and
``scan_en`` freed, on OpenROAD's extraction, and gives the driver of each net
whose slew is over 0.60 ns at ss (80% of the limit) the smallest larger size
of its cell that brings it under, with every other cell locked; a grown cell
that finds no room among them is legalized with its neighbours free, and the
nets of every cell that moved are routed again. It runs ahead of the clock
balance. In the release 1.2 run only the nets that the held inputs hid were
repaired there, and a repair net whose antenna diode came after the route
stage's repair reached 0.764 ns at sign-off.

The utilization (cell area over the placeable core) is recorded after every
stage by ``scripts/utilization.py``. The grade's gated netlist starts at
51.7% in the outline that was sized for the 110 MHz netlist at 55%, and must
end at no more than 66%, since 68% is the last figure that routed clean on
met1 to met4 on this kit. The floorplan check holds the grade's start to at
most 58% only, since its outline is frozen.

Power recovery
~~~~~~~~~~~~~~

The grade drops into the place whose supply and power plan the top level made
for the ECO database, which draws 162.9 mW on the workload at tt at 9.09 ns.
The grade's limits hold it to the same figure at 8.33 ns, judged at tt
(``power_mw``). Sign-off adds the fixed 5 mW of the limits to each SRAM's
typical-only Liberty power, so every power figure is an estimate. Because the
builds run at different periods, each breakdown also gives the energy over
the workload (``workload_energy_nj``).

``make power-breakdown`` runs sign-off's power check on each build and sums
its per-instance table by part. Release 1.1's grade
(``runs/power-breakdown-1.1.rst``) drew:

====================================  ========  ========
part                                  mW        nJ
====================================  ========  ========
SRAMs, fixed allowance                70.00     57,529
SRAMs, Liberty power                  28.42     23,354
registers                             39.44     32,415
clock tree and gates                  19.59     16,101
timing repair buffers                 8.30      6,821
the units' logic                      5.16      4,242
slew and load repair buffers          1.32      1,082
other cells                           0.67      549
total                                 172.90    142,096
====================================  ========  ========

Per cycle the grade draws what the ECO database draws. The registers and the
SRAMs are set by the netlist and the workload, because a register's clock
pin costs the same energy at any slew in the kit's tables and an SRAM's
clock edge costs 9.59 pJ whether it is selected or not. With the allowance
they hold 137.9 mW, which leaves 25.0 mW of the goal for the 35.0 mW of clock
tree, repairs and logic, a cut of 29%.

The levers were tried in this order, each set against the 10 mW:

==============================  ===============  ========================  ==========================
lever                           expected         risk                      outcome
==============================  ===============  ========================  ==========================
clock tree without padding:     1 to 3 mW        skew, clock pin slew      0.4 mW less, skew 0.5 to
gate copies by band, a spine                     at tt, hold               0.6 ns routed; not taken
tree builder's gate copies, or  1 to 2 mW        skew                      1.4 to 1.6 mW more
copies ahead of it
placement and repairs priced    1 to 2 mW        setup, port paths         1.5 to 2.5 mW more
for slack or power
guide for the focus unit's      under 0.5 mW     port paths, overflow      -0.66 ns at placement,
5 x 5 sum in row 4                               (P5)                      output port -1.06 ns
downsizing after the tree       under 0.5 mW     held nets, antennas (P4)  0.1 mW on placement wires
enable registers as plain scan  3.6 mW           setup, area, proof        registers 4.56 mW less;
flops behind multiplexers                                                  taken
==============================  ===============  ========================  ==========================

The last lever changes the grade's synthesis, since the breakdown shows the
mapping to be the cause: 6,022 enable flops see 56% of the clock's edges and
each edge costs their clock pin 49.6 fJ, against 39.8 fJ for a plain scan
flop. The multiplexers replace the flop's 0.85 ns enable setup in the data
path, and the netlist is proved equal to the RTL. The other levers leave the
register and SRAM power alone and reach at most a few mW of the clock tree and
the repairs. Clock gating of the shared enables, below, acts on the registers
and on the leaf nets below the gates, and takes the grade under the goal.

Clock gating
~~~~~~~~~~~~

The grade's synthesis turns a shared enable into a clock gate of the kit,
``sky130_fd_sc_hd__sdlclkp_4``, in place of the multiplexer in front of each
of its flops. A gate then draws its own clock pin on every edge, and its
flops' clock pins and the net below it only on the edges on which it opens.
Only the grade's synthesis reads the gating settings
(``tools/fast_gating.tcl``), so the baseline's and the ECO's netlists stay
as released.

=====================  ====================================================
item                   gating of the grade
=====================  ====================================================
sets                   314 gates for 2,901 bits in nine units; 162
                       registers whose sets load on most of the edges that
                       reach them and the stream outputs' data registers
                       keep their multiplexers
                       (``tools/fast_gating_except.tcl``, written by
                       ``make fast-gating-sets``), as do 180 bits whose
                       enable is late or untimed and 66 bits in sets too
                       small to gate
bits per gate          at most 10 in synthesis; the layout copies a gate for
                       each part of its flops whose span, with 7.6 um a
                       flop, is over 143 um, which holds the clock pin slew
                       at tt under 150 ps (559 gates and copies)
registers              kept by name, so that enables can become gates; 688
                       bits that equal another are joined and 334 unread or
                       constant bits removed, which the register record lists
test input             ``scan_en``, joined to its buffer tree at the scan
                       stage before the tree is built; the RTL's five unit
                       gates keep ``scan_mode``
proof                  ``make fast-equiv`` and ``make fast-equiv-layout``
                       compare each gate as the enable of its flops, with
                       ``scan_en`` held at 0; sign-off's ``rtl`` and
                       ``equiv`` checks follow the netlist without a
                       retimed module
timing of the enables  the clock-gating check at each gate's enable, against
                       its clock, which arrives a gate's delay ahead of its
                       flops'; setup at ss and hold at ff as for the flops
=====================  ====================================================

The synthesis keeps the multiplexer of every enable on a path that an
exception covers, and it reads the reset bounds and the crossing bounds from
all registers of each clock as covering every enable, so the grade's
synthesis reads a copy of the functional constraints without them
(``scripts/gating_sdc.py``), with the two clocks kept apart as asynchronous.
Layout and sign-off read the constraints in full.

Each gate stands among its flops and drives them directly: the tree builder
builds the tree above the gates and leaves their nets alone, because below a
gate it adds a buffer and then pads every other branch to match
(``runs/fast-gating.rst``). The routed balance sizes gates only within
``sdlclkp_1``, ``_2`` and ``_4``, and with every step it times setup at ss,
the gating checks and hold at ff on OpenROAD's extraction, and takes back a
routed pass that leaves any of them under the flow's margins. The route
stage's own setup and hold repair times the same extraction.

The output port registers stay ungated, because sign-off holds port
registers within 0.5 ns of the clock mean, and a gate's delay took the
``m_pix_tdata`` registers to +0.511 ns in the first release 1.4 run.

The skew goal of 0.30 ns at ss is not met with the gates. Split by the gates
on each register's path (``make fast-clock-split``), the flops behind inferred
gates lie within 0.02 ns of the others on the mean, and each class alone
spreads 0.51 to 0.67 ns at ss: the spread is the deep tree's own, and the
balance, held to the timing margins, narrows it little
(``runs/fast-gating.rst``, section "Where the skew comes from"). Since
release 1.5 the tree builder keeps the way between two cells of the tree
within 400 um, which took the skew at ss from 0.727 to 0.516 ns and every
SRAM clock pin within 0.30 ns of the mean. The skew is a listed miss of the
clock report (``signoff/pending``), and sign-off's setup and hold pass on
the same extraction.
