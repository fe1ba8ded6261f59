Release 1.4
===========

Release 1.4 brings the 120 MHz grade under its power goal by clock gating.
The grade's synthesis turns the shared enables that pay on the workload into
clock gates (``sky130_fd_sc_hd__sdlclkp_4``) in place of the multiplexers in
front of their flops, the layout sets each gate among its flops to drive
them directly and hangs its test input on ``scan_en``, and the route stage's
repairs and the routed clock balance time OpenROAD's extraction and keep
setup, the gating checks and hold within the flow's margins
(``runs/fast-gating-sets.rst``, ``runs/fast-gating.rst``).

The release run
---------------

All three builds were made from commit 172e740 and judged in one run:
``make release`` as one command in a fresh clone of 172e740 whose
``build/`` was a link to an empty folder, on 2026-12-24, with signoff 1.6d
and the tool versions of ``tools/README.rst``. In order, it:

1. synthesized the RTL and ran every layout stage of the baseline to its
   final views and GDS, then ran the record run of ``fse`` (``signoff run
   signoff/fse.toml --record --only
   bench,placement,slack,constrained,exceptions,sdc,power,size,routing,frozen,goals``);
2. built the ECO on the updated kit and its reference synthesis, and ran the
   same record run of ``fse_eco``;
3. synthesized the grade's gated netlist (``make fast-synth``), built the
   grade on the updated kit (``make fast``), and ran the same record run of
   ``fse_fast``;
4. ran ``make release-defs``, which printed ``build/layout/final.def: OK``
   and ``build/eco/final.def: OK`` against release 1.0's sums;
5. ran ``make signoff SIGNOFF_ARGS=--release``: the whole sign-off of
   ``fse``, ``fse_eco`` and ``fse_fast`` with the release bars, one after the
   other, then every own check of that commit, then the frozen cell count.

The record runs ended with ``SIGNOFF PARTIAL`` as ``--only`` asks (10, 11
and 10 groups passed) and left ``runs/signoff.csv`` as committed. The
release runs ended with::

    SIGNOFF PASS fse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fse_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fse_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

every own check passed, and ``make release`` ended without error after
117 min 24 s. The check lines of the three release runs and the verdicts of
the record runs are in ``release-1.4-signoff.txt``. The grade's final DEF
and gated netlist equal those of trial cg10 (``runs/fast-gating.rst``), the
layout of commit 0784700, byte for byte, and so do its pictures
(``release-1.4.png``, ``release-1.4-units.png``); the commits between
0784700 and 172e740 changed records, documents and a make target only.

The first release 1.4 run
-------------------------

An earlier ``make release`` of commit 2a1bb88 (131 min 20 s) passed
``fse`` and ``fse_eco`` but failed the grade (trial cg8) on one item of
sign-off's ``clocks`` check::

    fail port_skew/func/ss_100C_1v60/clk: 0.51099 ns (at most 0.5), u_stream_out.m_pix_tdata[6]$_DFFE_PP_/CLK at 6.482, mean 5.971; 9 of 293 port registers over

The nine ``m_pix_tdata`` output registers sat behind one inferred gate
(``u_stream_out.clockgate$_8``) that the tree builder reached through a leaf
buffer 324 um away, so they arrived a gate's delay after the flops beside
them. The clock report had printed their +0.512 ns as a port register
figure, which it does not bound, so the miss was not seen before that run.
Commit 0784700 leaves the stream outputs' data registers (``m_pix_tdata``
and ``m_map_tdata``) without a gate, and the grade's synthesis made 314 gates
for 2,901 bits from the new list; the release run above judged that grade.
The first run's check lines, its power breakdown and its grade's pictures are
kept as ``release-1.4-2a1bb88-signoff.txt``, ``release-1.4-2a1bb88-power.txt``,
``release-1.4-2a1bb88.png`` and ``release-1.4-2a1bb88-units.png``.

Power
-----

By part, from the record runs' power checks (``scripts/power_breakdown.py``;
full output in ``release-1.4-power.txt``), with release 1.3's grade for
comparison (``runs/release-1.3.rst``):

================================  ==========  ==========  ==========  ==========  ==========
part, mW (nJ)                     baseline    ECO         grade       grade,      grade
                                              database                release     against
                                                                      1.3         1.3
================================  ==========  ==========  ==========  ==========  ==========
SRAMs, fixed allowance            70.00       70.00       70.00       70.00       0
SRAMs, Liberty power              26.11       26.11       28.42       28.42       0
registers                         36.24       36.35       27.54       34.88       -7.34
clock tree buffers                16.46       16.93       19.22       21.30       -2.08
clock gates                       0.04        0.04        1.21        0.04        +1.17
timing repair buffers             6.72        7.14        7.79        8.44        -0.65
the units' logic                  4.61        4.72        5.53        5.73        -0.20
slew and load repair buffers      0.80        0.85        1.08        1.39        -0.31
hold buffers                      0.28        0.30        0.41        0.14        +0.27
other cells                       0.41        0.43        0.24        0.26        -0.02
total                             161.66      162.87      161.44      170.60      -9.16
                                  (144,638)   (145,721)   (132,678)   (140,206)   (-7,528)
================================  ==========  ==========  ==========  ==========  ==========

The baseline's and the ECO database's figures equal release 1.3's, as their
layouts do. The grade draws 161.44 mW on the workload at tt (132,678 nJ over
821,846 ns), 9.16 mW under release 1.3's 170.60 mW and 1.46 mW under the
goal of 162.9 mW, and 1.43 mW under the ECO database at 9.09 ns. Its
registers draw 7.34 mW less, because 2,901 bits sit behind gates that open
on a fraction of the edges that reach them, and the gated leaf nets take
2.08 mW off the clock tree. The 564 gates draw 1.21 mW, and 3,426 hold
buffers 0.41 mW, against 1,021 in release 1.3, since the gated tree's spread
asks more hold repair. Power and the SRAMs' share rest on the SRAM's
typical-only view and are estimates.

Gates
-----

=====================================  ====================================
figure                                 grade
=====================================  ====================================
inferred gates in synthesis            314 for 2,901 bits, at most 10 a gate
gates in the layout                    559 inferred gates and copies and the
                                       RTL's 5 unit gates: 526 ``sdlclkp_4``,
                                       1 ``sdlclkp_2``, 37 ``sdlclkp_1``
enable registers left ungated          162 registers whose sets do not pay
                                       and the two output data registers
                                       (``tools/fast_gating_except.tcl``),
                                       180 bits with a late or untimed
                                       enable, 66 bits in sets too small
registers joined or removed            688 joined to an equal one, 334
                                       removed (290 in release 1.3)
synthesized cells                      58,042 (61,975 in release 1.3)
=====================================  ====================================

The grade's figures
-------------------

From the release run's record and release sign-off runs and its clock
report, with release 1.3's grade in the last column.

=====================================  ====================  ==========================  ==================
target                                 limit                 release 1.4                 release 1.3
=====================================  ====================  ==========================  ==================
clock ``clk`` at ss_100C_1v60          8.33 ns               setup slack +0.230 ns       +0.254 ns
hold at ff_n40C_1v95                   0 ns                  +0.200 ns                   +0.036 ns
clock-gating checks at the enables     0 ns                  setup +0.667 ns at ss,      --
                                                             hold +0.401 ns at ff
shift mode, both clocks                40 ns                 setup slack +3.856 ns       +2.574 ns
                                                             (crossing bound)
power on the workload at tt (goal)     162.9 mW              161.44 mW (132,678 nJ),     170.60 mW, missed
                                                             met (estimate)
port registers from the clock mean     0.5 ns (sign-off)     met, worst +0.261 ns        +0.156 ns
``clk`` skew (goal)                    0.30 ns               0.727 ss, 0.401 tt, 0.261   0.290, 0.191, 0.117
                                                             ff; missed, listed
SRAM clock pins from the mean (goal)   0.30 ns               -0.097 to +0.381 ss         -0.078 to +0.163
                                                             (listed), +0.209 tt,
                                                             +0.125 ff (estimates)
clock pin slew at tt                   150 ps (aim 135)      132 ps, none over the aim   138 ps
utilization at the end                 66%                   61.6% (51.7% at the start)  64.2% (54.4%)
static IR drop, DRC, LVS, antennas     3%, clean             0.19% (estimate), 0,        0.21%, 0, clean, 0
                                                             clean, 0
verdict with ``--release``             SIGNOFF PASS          SIGNOFF PASS                SIGNOFF FAIL (goals)
=====================================  ====================  ==========================  ==================

The routed timing repair ended its three rounds at +0.210 ns of setup at ss
and +0.200 ns of hold at ff in ``func`` on OpenROAD's extraction. The
balance started at a derated spread of 0.763 ns at ss, and its one pass of
103 steps came out at +0.120 ns of hold at ff once routed, under the 0.15 ns
margin, so it was taken back whole and the tree stands as the tree builder
and the routed repair left it.

The grade's worst paths
-----------------------

From the release run's record run of the grade (``timing/MODE/CORNER``
reports), summed by ``scripts/path_summary.py``. Clock times carry the SDC's
5% derates.

Setup in ``func`` at ss (8.33 ns):

======  ================================================================  ============================================
slack   path                                                              what limits it
======  ================================================================  ============================================
+0.230  ``m_map_tready`` to ``u_stream_out.left[7]``                      the input's 3.6 ns budget from the clock
                                                                          mean, then 15 cells of enable fan-out (an
                                                                          ``or2_4`` of 0.50 ns)
+0.308  ``u_smooth.g_lane[1].u_lane.range_weight[8]`` to ``weight[19]``   12 cells with a full adder of 1.18 ns;
                                                                          launch 0.69 ns after capture
+0.346  ``rst_n`` to the reset synchronizers' bypass multiplexer          the 8.33 ns reset bound, 14 cells (13
                                                                          buffers of the reset trees' feed)
+0.380  ``u_blend.chroma_2[2]`` to ``u_blend.chroma_high[9]``             15 cells with a full adder of 1.19 ns;
                                                                          launch 1.06 ns after capture
+0.389  ``m_map_tready`` to ``u_stream_out.left[6]``                      as the first
======  ================================================================  ============================================

Setup in ``shift`` at ss: the worst are crossings from
``u_ring.cmd_payload[157]`` to the control's registers, +3.856 ns and more
against the 8.33 ns crossing bound.

Hold at ff: the five worst are single register stages at +0.200 ns (the
skid buffers of ``u_stream_out`` and ``u_resample``, the smoothing lanes'
taps and the focus queue), each one flop of 0.20 ns captured about 0.21 to
0.23 ns after launch, where the routed repair aimed hold at 0.20 ns.

Clock-gating checks at the gates' enables, from ``make fast-gating-checks
GATING_SIGNOFF=build/signoff-runs/record-fast`` on the database and
parasitics of the release run's record run of the grade (run after the
release, with main at 5ed5a83; the release sign-off keeps no parasitics):

=============  ======================================================  ==========
check          enables                                                 slack (ns)
=============  ======================================================  ==========
setup at ss    ``u_stream_out.clockgate$_1_copy2``, ``$_1_copy1``,     +0.667 to
               ``$_2_copy1``, ``$_1``, ``$_2``                         +0.683
hold at ff     ``u_resample.clockgate$_20`` and ``$_21``,              +0.401 to
               ``u_smooth.clockgate$_77``,                             +0.430
               ``u_stream_in.clockgate$_30``,
               ``u_mapupd.clockgate$_13``
=============  ======================================================  ==========

The worst gating setup checks are the stream output's gates; the worst
gating hold checks are single stages from an enable register to its gate, as
for the flops' hold.

Clock reports
-------------

Arrivals from the clock edge, without derates, on OpenROAD's extraction of
each build's final DEF (min / mean / max, ns). The baseline's and the ECO
database's equal release 1.3's, as their layouts do; the grade's equals
that of 0784700. All three are the release run's clock reports.

======  ======  =========================  ========  ===================  =======  =============
build   corner  ``clk`` registers          skew      SRAM pins from the   port     largest clock
                                           (ns)      mean (ns)            regs     pin slew (ps)
======  ======  =========================  ========  ===================  =======  =============
base    ss      5.756 / 5.902 / 6.518      0.762     -0.101 to +0.586     +0.164   281
base    tt      3.180 / 3.288 / 3.647      0.467     -0.064 to +0.335     -0.101   165
base    ff      2.100 / 2.167 / 2.391      0.291     -0.045 to +0.202     -0.063   112
ECO     ss      5.895 / 6.060 / 6.501      0.606     -0.095 to +0.410     +0.211   300
ECO     tt      3.256 / 3.375 / 3.634      0.378     -0.062 to +0.235     +0.118   177
ECO     ff      2.146 / 2.221 / 2.383      0.237     -0.042 to +0.140     +0.076   120
grade   ss      5.716 / 5.965 / 6.443      0.727     -0.097 to +0.381     +0.261   220
grade   tt      3.160 / 3.310 / 3.561      0.401     -0.056 to +0.209     +0.168   132
grade   ff      2.085 / 2.185 / 2.346      0.261     -0.037 to +0.125     +0.106   95
======  ======  =========================  ========  ===================  =======  =============

The grade's clock report passed with its skew at ss and tt and its SRAM pins
(the focus unit's luma SRAMs) at ss shown as ``LISTED`` against the pending rows ``fse_fast_clock_skew``
and ``fse_fast_sram_clock_offset``. ``ring_clk`` arrives at its 381 registers
at 4.347 ns (ss), 2.423 ns (tt) and 1.574 ns (ff) on average in the grade,
with 0.234 ns of skew at ss. The clock pin slew limit of 150 ps is judged at
tt.

Own checks
----------

After the three sign-off runs every own check of 172e740 passed: the model
checks, the reset checks on the RTL, the synthesized and the placed
netlists, the baseline's scan flush, the floorplan checks (the grade's start
at 51.7% under the frozen outline's rule of at most 58%), the flow checks,
the baseline's and the grade's equivalence proofs (``make fast-equiv`` and
``make fast-equiv-layout``: EQUIVALENT), the three hand-offs (every view,
one corner a session), the banned-cell counts (none in the ECO or the
grade), the grade's utilization (51.7, 58.0, 60.3, 61.6, 61.6 and 61.6%),
the three clock reports (the baseline's SRAM pins at ss and the grade's
skew at ss and tt and SRAM pins at ss as listed misses), the grade's gate
trace (5 unit gates on ``scan_mode``, 559 inferred gates and copies on
``scan_en``), its scan flush with 319 gate enables held low and its capture
run on the placed netlist (2,901 gated flops kept their bits, 3,771 of 9,865
other flops changed), and the frozen cell count (218 banned cells, 0.40% of
54,528).

Two grade checks came after 172e740 and were run on the release run's
build folder with main at 5ed5a83: ``make fast-scan-final`` shifted every
chain of the final netlist, with the gates' copies and the clock tree, at
its exact length with 564 gate enables held low, and its capture kept all
2,901 gated flops' bits; ``make fast-clock-split`` split the clock report's
arrivals by the gates on each path (``runs/fast-gating.rst``, section
"Where the skew comes from").

Not run, and open
-----------------

- The grade's ``clk`` skew misses its 0.30 ns goal at ss and tt, and the
  focus unit's luma SRAMs' clock pins lie over 0.30 ns from the mean at ss.
  Both are listed misses of the clock report (``signoff/pending``). The
  spread is the deep tree's own: every class of register, behind gates or
  not, spreads 0.51 to 0.67 ns at ss, and the balance, held to the timing
  margins, kept no pass. The layout tool's own routed tree repair did not
  narrow it, and gate hoisting and gate taps were not kept
  (``runs/fast-gating.rst``). Later trials with a bound on the tree's
  buffer distance are in ``runs/fast-gating.rst``; they are not in this
  release, and release 1.5 takes trial ct2's bound (``runs/release-1.5.rst``).
- On sign-off's extraction the frozen baseline's smoothing-filter SRAM clock
  pins lie up to +0.586 ns from the flops' mean at ss (listed miss). The
  layout stays as released.
- The capture run shows an open gate only where its flops' data differ from
  the bits shifted in (``doc/verification.rst``).
- The gating checks were read after the release run, from its record run's
  database and parasitics.
- Post-route downsizing with the held inputs freed (P4) and a
  workload-driven power test were not built.
- As in release 1.3: the ``rtl`` check leaves some compare points to random
  simulation, three mutants survive within the bars, the hand-off models
  leave out the exceptions that the SDC copies carry, and SRAM figures are
  estimates.
