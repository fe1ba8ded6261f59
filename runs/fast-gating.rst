Clock gating of the 120 MHz grade
=================================

The grade's synthesis turns the shared enables of its registers into clock
gates (``sky130_fd_sc_hd__sdlclkp_4``, at most ten flops a gate), in place of
the multiplexer in front of each flop. The sets that do not pay on the
workload keep their multiplexers (``runs/fast-gating-sets.rst``). The layout
copies a gate whose flops lie far apart, sets each gate among its flops to
drive them directly, and hangs every inferred gate's test input on the
``scan_en`` tree. Power figures come from sign-off's power check on the
workload at tt (``signoff run signoff/fse_fast.toml --only power``, sign-off
1.6d) and rest on the SRAM's typical-only view, so they are estimates. Skew,
SRAM offsets and clock pin slew come from the grade's clock report on
OpenROAD's extraction of the final layout.

Synthesis
---------

``make fast-synth`` reads the grade's settings (``tools/fast_gating.tcl``)
and a copy of the functional constraints without the reset and crossing
bounds (``scripts/gating_sdc.py``). With the full constraints the synthesis
made no gate at all: it keeps the multiplexer of every enable that lies on an
exception's path, and it took the reset bounds and the crossing bounds from
all registers of each clock to cover every enable. Without the reset bounds
alone it made none either, and without the crossing bounds alone 16 gates for
159 bits. The copy keeps the two clocks apart as asynchronous. Layout and
sign-off read the constraints in full.

Registers are kept by name, without the setting that keeps every register,
because a register kept whole keeps its multiplexer. A synthesis that named
every register of release 1.3's netlist as a list to keep made one gate.

=================================  ============  ============  ============
figure                             release 1.3   every set     paying sets
                                                 gated         gated (kept)
=================================  ============  ============  ============
clock gates inferred               0             722           308
gated bits                         0             6,689         2,832
bits in sets too small to gate     --            65            231
bits with a late or untimed        --            180           180
enable, left with a multiplexer
registers                          13,498        12,764        12,766
registers joined to an equal one   0             690           690
registers removed                  290           334           334
cells                              61,975        54,648        58,462
=================================  ============  ============  ============

The joined registers are mostly copies in the smoothing lanes (598 bits of
``u_smooth/g_lane``), the resampler's and focus unit's read addresses and
luma words, which the RTL writes alike. Both netlists were proved equal to
the RTL with the synthesis's hints and the gates compared as enables
(``make fast-equiv``, 17 s), and sign-off's ``rtl`` and ``equiv`` checks
passed on the kept netlist's layout (trial cg6), so no module is listed as
retimed. The synthesis log is excerpted in ``tools/logs/fast-synth.log``.

Clock tree with gates
---------------------

The tree builder treats a gate as a sink. Left to itself it put a buffer
below each gate and padded every other branch to match. These trials ran on
the netlist with every set gated and were judged at the tree stage (the tree
builder's own figures on placement wires):

======  ==========================================  ========  ==========  =========  ==========
trial   tree                                        buffers   latency     skew       clock wire
                                                    of clk    at ss (ns)  (ns)       (mm)
======  ==========================================  ========  ==========  =========  ==========
r13     release 1.3, no inferred gates              1,241     5.45-5.71   0.267      187
cg1     builder's default                           2,295     7.03-7.40   0.377      316
cg2     trees only on the trunks and unit gates     1,491     2.2-4.4     0.53 (a    269
                                                                          unit)
cg3     gates' nets held, gates where placed        1,105     6.16-6.55   0.389      296
cg4     cg3 with gates moved among flops within     1,930     6.91-7.32   0.405      327
        150 um, the rest buffered below
cg5     cg3 with a copy of a gate for each part     996       6.35-6.72   0.373      216
        of its flops within 150 um
cg6     cg5 on the paying sets, parts bounded in    885       5.43-5.72   0.291      194
        span and flops (kept)
======  ==========================================  ========  ==========  =========  ==========

In cg3 the largest register clock slew was 1.71 ns: the 10 flops of a set lie
where their data paths put them, up to 1.66 mm apart (78 sets over 400 um).
Copying the gate for each part of its flops (cg5) kept every part within
150 um, and cg6 bounds a part's span plus 7.6 um a flop to 143 um, from a fit
of cg5's routed slews at tt (32 ps, 4.4 ps a flop, 0.58 ps a micron of span).
With cg6's bound 308 gates take 266 copies, and every clock pin stays under
150 ps at tt.

Routed trials
-------------

======  =====================================  =======  ========  =====  =====  =====  =======  =======
trial   change                                 power    energy    gates  skew   skew   slew at  setup /
                                               (mW)     (nJ)             ss     tt     tt (ns)  hold
                                                                         (ns)   (ns)            (ns)
======  =====================================  =======  ========  =====  =====  =====  =======  =======
1.3     release 1.3                            170.60   140,206   5      0.290  0.191  0.138    +0.254 /
                                                                                                +0.036
cg5     every set gated, copies within         162.67   133,694   1,143  0.395  0.256  0.220    --
        150 um
cg6     paying sets, span and flop bound       161.72   132,911   579    0.522  0.379  0.147    +0.291 /
                                                                                                +0.128
cg8     cg6 with the routed repair and the     161.79   132,964   579    0.686  0.445  0.149    +0.124 /
        balance on OpenROAD's extraction                                                        +0.151
        (below)
cg9     cg8 with gate taps (below) ahead of    --       --        579    0.742  --     --       --
        the routed repair                                                (1)
cg10    cg8 with the stream outputs' data      161.44   132,678   564    0.727  0.401  0.132    +0.230 /
        registers ungated (0784700)                                                             +0.200
======  =====================================  =======  ========  =====  =====  =====  =======  =======

Setup and hold are sign-off's (``--only slack``), at ss and ff. Gates count
the inferred gates, their copies and the RTL's five unit gates. (1) is the
balance's own reading of the routed spread at ss; cg9 was not measured
further. cg7 (below) was stopped in its balance.

The same trials' gating checks, SRAM clock pin offsets and utilization:

======  ===============  ===============  ==================  ===============
trial   gating setup at  gated bits and   SRAM pins from the  utilization,
        ss / hold at ff  gates            mean at ss (ns)     start / final
        (ns)
======  ===============  ===============  ==================  ===============
cg5     --               6,689 in 1,138   -0.121 to +0.139    50.4% / 60.9%
cg6     +0.394 / +0.400  2,832 in 574     -0.111 to +0.166    51.7% / 62.4%
cg8     +0.408 / +0.400  2,832 in 574     -0.115 to +0.319    51.7% / 62.6%
cg10    +0.667 / +0.401  2,901 in 559     -0.097 to +0.381    51.7% / 61.6%
======  ===============  ===============  ==================  ===============

cg6's gating checks come from ``make fast-gating-checks`` on its whole
sign-off run, cg8's from the balance's last timing on OpenROAD's extraction.
In cg6 the five worst gating setup checks are the stream output's gates
(``u_stream_out.clockgate$_2`` to ``$_7``). Gates count the inferred gates and their copies.

The breakdowns by part (``scripts/power_breakdown.py``), against release
1.3:

====================================  ========  ========  ========  ========
part (mW)                             1.3       cg5       cg6       cg8
====================================  ========  ========  ========  ========
SRAMs, fixed allowance                70.00     70.00     70.00     70.00
SRAMs, Liberty power                  28.42     28.42     28.42     28.41
registers                             34.88     26.34     27.57     27.60
clock tree buffers                    21.30     15.68     18.00     18.16
clock gates                           0.04      6.62      1.46      1.47
timing repair buffers                 8.44      8.23      8.51      8.46
the units' logic                      5.73      5.08      5.51      5.52
slew and load repair buffers          1.39      1.56      1.56      1.47
hold buffers                          0.14      0.52      0.46      0.46
other cells                           0.26      0.22      0.25      0.25
total                                 170.60    162.67    161.72    161.79
energy (nJ)                           140,206   133,694   132,911   132,964
====================================  ========  ========  ========  ========

The registers' clock pins draw 7.3 mW less in cg6, and the leaf nets below the
gates switch only when their gates open, which takes 3.3 mW off the clock
tree. The gates themselves draw 1.46 mW in cg6, since they are the sets that
open least, against 6.62 mW for every set in cg5, where many gates open on
most edges. The reckoning had put the paying sets at 6.48 mW net, before the
tree's share.

In cg6 the whole sign-off passed but ``goals`` (the pending power row, which
nothing failed under any more) and ``record`` (the figures moved), with
setup +0.291 ns at ss, hold +0.128 ns at ff, DRC, LVS, antennas, IR and the
``rtl``, ``equiv``, ``gatesim``, ``crossings`` and ``mutants`` checks
passing.

Clock skew
----------

The grade's skew goal of 0.30 ns at ss, counting the flops behind gates, was
not met. On the routed tree before the balance, the spread of ``clk`` was
0.85 ns at ss in cg6 against about 0.52 ns in release 1.3, and the balance
took it to 0.548 ns. The gated flops arrive about 0.07 ns after the free ones
on the mean, and a tail of gates reaches 0.2 to 0.33 ns after the mean: the
tree builder reaches each gate through a leaf buffer as it reaches a flop, so
the gate's own delay comes on top, and the builder does not see it behind a
gate whose net is held. The balance can delay an early leaf, but a late gate
already stands at the largest gate size, and the leaf buffer above it often
also drives early pins. In cg10 the gated flops' mean offset fell to within 0.02 ns of
the free ones' (section "Where the skew comes from" below).

Two routed steps were tried against that tail. Moving a late gate's clock
input one level up the tree (cg7) moved its flops by 0.35 to 0.5 ns, from
about +0.3 to about -0.2 ns, and left the spread before the balance at
0.913 ns against 0.846 ns, so it was stopped. Moving each gate whose flops
lay more than 0.06 ns from the mean to the leaf net of the same unit clock
within 150 um whose arrival brings them nearest it (gate taps) moved 75 gates
on cg8's routed tree, but took hold at ff to -0.047 ns before any repair. Run
ahead of the routed timing repair (cg9), it moved 97 gates in two rounds, and
the balance started from 1.043 ns and ended at 0.742 ns, against 0.720 ns
without it. Neither step was kept.

With the balance held to the timing margins (cg8), the skew came out at
0.686 ns at ss, 0.445 ns at tt and 0.290 ns at ff, and the focus unit's
energy SRAMs' clock pins at +0.319 ns from the mean at ss, so both stand as
listed misses of the clock report (``signoff/pending``). The clock pin slew
at tt stays under 150 ps (0.149 ns, 34 pins over the 135 ps aim).

Routed steps on sign-off's extraction
-------------------------------------

The route stage's setup and hold repair now extracts the layout with OpenROAD
at ss and ff, repairs on those parasitics and routes the changed nets again,
three rounds. The balance sizes gates only within ``sdlclkp_1``, ``_2`` and
``_4``, times setup, the gating checks at every gate's enable and hold at ff
in both modes after each step and each routed pass, and takes back a pass
that leaves any of them under the margins. Release 1.3's netlist alone, at
4 threads (trial c1, from release 1.3's tree stage):

===========================================  ============  ============
figure                                       release 1.3   c1
===========================================  ============  ============
route stage on OpenROAD's extraction,        +0.119 /      +0.168 /
setup at ss / hold at ff (ns)                +0.131        +0.151
nets over 0.60 ns for the slew repair        64            2
balance                                      120 cells,    14 cells,
                                             3 passes      1 pass kept
sign-off setup at ss / hold at ff (ns)       +0.254 /      +0.150 /
                                             +0.036        +0.148
clk skew at ss / tt / ff (ns)                0.290 /       0.504 /
                                             0.191 /       0.326 /
                                             0.117         0.193
hold buffers in the final layout             1,021         1,050
===========================================  ============  ============

Hold now ends clear of the flow's 0.15 ns margin, but the balance that keeps
it there leaves the skew at 0.504 ns: in a short run, 34 of 49 steps that
narrowed the spread were refused on hold at ff and 2 on setup. The grade
therefore repairs hold to 0.20 ns at the route stage, 50 ps over the margin
that the later steps keep, and the balance keeps setup 50 ps clear on
sign-off's extraction, where the route stage's 0.2 ns margin covered the
layout tool's extraction.

Port skew
---------

The release 1.4 run judged cg8's layout, and sign-off's ``clocks`` check
failed its port skew: the nine ``m_pix_tdata`` output registers behind
``u_stream_out.clockgate$_8`` arrived 0.511 ns after the clock mean at ss,
over 0.5 ns. cg10 leaves the stream outputs' data registers ungated
(``make fast-gating-sets`` takes them as registers to leave ungated). Its
synthesis made 314 gates for 2,901 bits, its worst port register stands at
+0.261 ns, and its whole sign-off with the release bars passed
(``runs/release-1.4.rst``). Its balance took its one pass back on hold, so
its skew comes from the tree builder and the routed repair alone.

Where the skew comes from
-------------------------

``make fast-clock-split`` (after ``make fast-clock-report``) puts each
``clk`` register of the routed grade in a class by the gates on its clock
path and gives each class's arrivals as offsets from the mean of all 12,385.
On cg10's layout (the layout of 0784700), on OpenROAD's extraction:

==========================================  =========  ===========  ============  ============
class                                       registers  mean, ss/tt  earliest, ss  latest, ss
==========================================  =========  ===========  ============  ============
behind an inferred gate, below a unit gate      1,847  -0.009 /     -0.189        +0.478
                                                       -0.031
behind an inferred gate, no unit gate             728  -0.018 /     -0.212        +0.323
                                                       -0.039
no inferred gate, below a unit gate             9,306  +0.010 /     -0.185        +0.424
                                                       +0.013
no inferred gate, no unit gate                    504  -0.118 /     -0.249        +0.261
                                                       -0.074
==========================================  =========  ===========  ============  ============

The flops behind inferred gates lie within 0.02 ns of the others on the mean,
and each class alone spreads 0.51 to 0.67 ns at ss (0.32 to 0.38 ns at tt).
The skew over the goal is therefore the spread of the tree itself, not the
delay of the gates, which the tree builder allows for on the mean: its tree
had 288 ps of skew before routing, against 184 ps in release 1.3's layout,
at 5.5 to 5.8 ns of insertion delay at ss and 16 to 20 levels. The latest
registers (``u_blend.u_aln_skid.spare_data``) sit behind an inferred gate
below a unit gate's tree; the earliest (``u_ctrl.queue_set``) behind neither.
Release 1.3 reached 0.290 ns only by three balance passes that took hold at
ff to +0.036 ns; the grade's balance, held to the margins, keeps none.

The clock paths of the extremes (``make fast-clock-probe`` on cg10's final
layout, OpenROAD's extraction at ss with the flow's 5% derate): every path
runs the five trunk buffers to the core's middle (2.02 ns at the root
buffer's input) and then a column of fan-out-two buffers that the tree
builder stacked there within about 65 um of one another. The earliest
(``u_ctrl.queue_set[111]``, 6.002 ns, beside the middle) passes ten of
them and four more buffers to its flop; the latest
(``u_blend.u_aln_skid.spare_data[31]``, 6.765 ns) passes seven, runs 700 um
north to the blend unit's gate (4.404 ns at its clock input), whose subtree
spans another 660 um with hops of 0.72 and 0.61 ns, and ends behind an
inferred gate of 0.44 ns. Long hops of that kind are where the routed wires
depart most from the tree builder's estimate (288 ps of skew at the tree
stage, 654 ps on the tool's own routed timing).

The layout tool's own routed tree repair was probed on cg10's final layout
(``make fast-clock-probe``, ``flow/fast/clock_repair_probe.tcl``, aim
0.28 ns, three rounds): judged by timing, its round on ``clk`` changed 622
cells and left the skew at 656.0 ps against 653.6 ps, so it was undone;
judged by skew alone, 686 cells gave 640.8 ps with hold at -5.2 ps, and it
was undone too. Neither narrows the spread. A shorter tree, unit gates
copied by region as the inferred ones are, and a balance that repairs hold
within its pass were not tried.

A bound on the tree's buffer distance (ct1 to ct3)
--------------------------------------------------

The extremes' clock paths point at the long hops of the tree: the latest
register hangs 700 um and two 0.6 to 0.7 ns hops from the stacked buffers
at the middle. The tree builder takes a bound on the way between two cells
of the tree (``-distance_between_buffers``); the flow passes one when
``LAYOUT_CTS_BUFFER_DISTANCE`` is given, and the route stage's hold aim is
``FAST_ROUTED_HOLD_AIM`` (0.20 ns unless given). Neither is set in any
build, so the baseline and the ECO database stay as released (a rebuild at
9584af3 gave ``make release-defs`` OK for both). The trials ran after the
release 1.4 run, each as ``make fast`` with the buffer distance in the
environment, in a clone of 5ed5a83 with the distance setting's change (that
of 9584af3) and an empty build folder, at 8 threads; ct3's hold aim of
0.25 ns was written into the grade's settings file, as
``FAST_ROUTED_HOLD_AIM=0.25`` now gives it. Their clock reports and
splits are ``make fast-clock-report fast-clock-split``, their power ``make
fast-power``; setup, the gating checks and hold are the balance's readings
on OpenROAD's extraction (derated), since only ct2 had a sign-off run.

===============================  ==============  ==============  ==============  ==============
figure                           release 1.4     ct1             ct2             ct3
                                 (cg10)
===============================  ==============  ==============  ==============  ==============
buffer distance, hold aim        --, 0.20 ns     200 um, 0.20    400 um, 0.20    400 um, 0.25
tree stage: skew, latency at ss  288 ps,         271 ps,         205 ps,         as ct2
                                 5.51-5.80 ns    7.81-8.08 ns    5.73-5.94 ns
                                 depth 16-20     depth 26-28     depth 17-22
routed spread before balance     0.763 ns        0.487 ns        0.541 ns        0.549 ns
balance passes kept              0 of 1 (hold)   0 of 1          0 of 1 (hold    2 of 3 (third
                                                 (gating setup,  at 0.144 ns)    on setup and
                                                 hold)                           hold)
setup at ss                      +0.210 ns       -0.506 ns       +0.232 ns       +0.074 ns
gating setup at ss / hold at ff  +0.646 /        -0.434 /        +0.680 /        +0.517 /
                                 +0.401 ns       +0.407 ns       +0.413 ns       +0.429 ns
hold at ff                       +0.200 ns       +0.200 ns       +0.200 ns       +0.160 ns
clk skew ss / tt / ff            0.727 / 0.401   0.411 / 0.183   0.516 / 0.309   0.377 / 0.245
                                 / 0.261 ns      / 0.120 ns      / 0.197 ns      / 0.180 ns
SRAM clock pins at ss            -0.097 to       -0.119 to       -0.131 to       -0.093 to
                                 +0.381 ns       +0.327 ns       +0.174 ns       +0.110 ns
clock pin slew at tt             132 ps          140 ps          132 ps          140 ps
utilization at the end           61.6%           --              61.8%           64.5%
power on the workload at tt      161.44 mW       --              161.90 mW       162.94 mW
                                 (132,678 nJ)                    (133,055 nJ)    (133,911 nJ)
clock tree buffers / hold        19.22 / 0.41    --              19.63 / 0.35    19.44 / 1.37
buffers (mW)                                                     (3,366)         (9,574)
===============================  ==============  ==============  ==============  ==============

A bound of 200 um cut the routed spread by a third, but the tree grew to 26
to 28 levels and 8 ns of insertion delay at ss, and setup fell to
-0.506 ns at ss (``m_map_tready`` to ``u_stream_out.left[7]``), so ct1 was
not taken further. At 400 um the tree builder's own skew fell from 288 to
205 ps at about the same insertion delay, and the routed spread before the
balance from 0.763 to 0.541 ns; the clock report read 0.516 ns at ss and
0.309 ns at tt, every SRAM clock pin within +0.174 ns of the mean at ss,
setup, the gating checks and hold as in release 1.4, and 0.46 mW more power
(19.63 mW of clock tree buffers). Its balance pass was again taken back on
hold (0.144 ns against 0.15). ct3 gave the balance 50 ps more hold: it kept
two passes and reached 0.377 ns at ss and 0.245 ns at tt, but the route
stage's hold repair to 0.25 ns took 9,574 hold buffers (1.37 mW), and the
grade drew 162.94 mW, over the 162.9 mW goal, with setup down to +0.074 ns.

ct2 meets the SRAM clock pin goal at every corner and narrows the skew at
ss by 0.21 ns within the power goal. Its layout was judged by a record run
and a whole sign-off with the release bars of its own, in its clone::

    SIGNOFF PASS fse_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.219 ns at ss, hold +0.200 ns at ff and 161.90 mW. Commit
8a11439 makes 400 um the grade's setting, and release 1.5 takes it
(``runs/release-1.5.rst``); release 1.4's grade stays cg10. No trial meets
the skew goal of 0.30 ns at ss.

What was not run
----------------

The scan flush and capture ran first on the placed netlist of the first
gated layout, with every set gated; they now run on the grade's placed and
final netlists (``make fast-scan-sim``, ``fast-scan-capture`` and
``fast-scan-final``). The capture run shows
an open gate only where its flops' data differ from what was shifted in, and
with every inferred gate's test input moved to ``scan_mode`` it missed 32 of
the 33 gates of ``u_ring`` and one of ``u_resample``. No trial tried the tree
builder with the gates' delays given as sink latencies, or a designed tree
with gates.
