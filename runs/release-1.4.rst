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

The baseline and the ECO database stay byte for byte as released. All three
builds were made from commit 2a1bb88 and judged in one run: ``make release``
as one command in a fresh clone of 2a1bb88 whose ``build/`` was a link to an
empty folder, on 2026-12-24, with signoff 1.6d and the tool versions of
``tools/README.rst``. In order, it:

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
   other, then every own check, then the frozen cell count.

The record runs ended with ``SIGNOFF PARTIAL`` as ``--only`` asks (10, 11
and 10 groups passed) and rewrote the grade's rows of ``runs/signoff.csv``.
The release runs ended with::

    SIGNOFF PASS fse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fse_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL fse_fast (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults

and every own check passed, so ``make release`` ended with an error after
131 min 20 s, on the grade's sign-off alone. The grade met its power goal
(161.79 mW) and passed ``goals``, ``slack``, ``electrical``, ``equiv``,
``rtl``, ``drc``, ``lvs`` and the rest, but failed one item of ``clocks``::

    fail port_skew/func/ss_100C_1v60/clk: 0.51099 ns (at most 0.5), u_stream_out.m_pix_tdata[6]$_DFFE_PP_/CLK at 6.482, mean 5.971; 9 of 293 port registers over

The nine ``m_pix_tdata`` output registers sat behind one inferred gate
(``u_stream_out.clockgate$_8``) that the tree builder reached through a leaf
buffer 324 um away, so they arrived a gate's delay after the flops beside
them. Trial cg6 had shown them at +0.325 ns, inside the bound, and the clock
report printed the +0.512 ns of trial cg8 as a port register figure, which it
does not bound, so the miss was not seen before the run. The grade's final
DEF equals that of trial cg8 (``runs/fast-gating.rst``), byte for byte (``release-1.4.png``). The
check lines of the three runs are in ``release-1.4-signoff.txt``.

The fix and its sign-off
------------------------

Commit 0784700 leaves the stream outputs' data registers (``m_pix_tdata``
and ``m_map_tdata``) without a gate: the reckoning now takes a list of
registers to leave ungated whatever they save (``make fast-gating-sets``),
and the grade's synthesis made 314 gates for 2,901 bits from the new list.
The layout of that netlist (trial cg10, built by ``make fast`` from the same
layout scripts as the release run) was judged by a record run and then by a
whole sign-off with the release bars of its own, in a clone of 0784700 that
read the same build folder (pictures ``fast-cg10.png`` and
``fast-cg10-units.png``)::

    SIGNOFF PASS fse_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

every check passing, ``clocks`` (worst port register +0.261 ns at ss),
``goals`` (power 161.44 mW), ``record``, ``slack``, ``electrical``,
``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``drc``, ``lvs`` and ``ir``
among them, in 30 min 54 s with its record run. Its check lines follow the
release run's in ``release-1.4-signoff.txt``.

That is not one ``make release`` of all three builds: the baseline and the
ECO database were judged in the release run above, and the grade in this run
of its own. Its own checks ran on the same layout (``make fast-clock-report
fast-clock-gates fast-floorplan fast-cells fast-scan-sim fast-scan-capture
fast-equiv fast-equiv-layout`` and the utilization record) and passed, the
clock report with the listed misses below. CI ran on 0784700 (41 steps
passed, 18 min 24 s).

Power
-----

By part, from the record runs' power checks (``scripts/power_breakdown.py``;
the release run's full output is ``release-1.4-power.txt``). The grade of the
release run is trial cg8, and the grade at 0784700 trial cg10:

================================  ==========  ==========  ==========  ==========  ==============
part, mW (nJ)                     baseline    ECO         grade,      grade,      grade 0784700
                                              database    release     0784700     against 1.3
                                                          run
================================  ==========  ==========  ==========  ==========  ==============
SRAMs, fixed allowance            70.00       70.00       70.00       70.00       0
SRAMs, Liberty power              26.11       26.11       28.41       28.42       0
registers                         36.24       36.35       27.59       27.54       -7.34
clock tree buffers                16.46       16.93       18.16       19.22       -2.08
clock gates                       0.04        0.04        1.47        1.21        +1.17
timing repair buffers             6.72        7.14        8.46        7.79        -0.65
the units' logic                  4.61        4.72        5.51        5.53        -0.20
slew and load repair buffers      0.80        0.85        1.47        1.08        -0.31
hold buffers                      0.28        0.30        0.46        0.41        +0.27
other cells                       0.41        0.43        0.25        0.24        -0.02
total                             161.66      162.87      161.79      161.44      -9.16
                                  (144,638)   (145,721)   (132,964)   (132,678)   (-7,528)
================================  ==========  ==========  ==========  ==========  ==============

The baseline's and the ECO database's figures equal release 1.3's, as their
layouts do. The grade at 0784700 draws 161.44 mW on the workload at tt
(132,678 nJ over 821,846 ns), 9.16 mW under release 1.3's 170.60 mW and
1.46 mW under the goal of 162.9 mW, and 1.43 mW under the ECO database at
9.09 ns. Its registers draw 7.34 mW less, because 2,901 bits sit behind
gates that open on a fraction of the edges that reach them, and the gated
leaf nets take 2.08 mW off the clock tree. The 564 gates draw 1.21 mW, and
3,426 hold buffers 0.41 mW, against 1,021 in release 1.3, since the gated
tree's spread asks more hold repair.

Gates
-----

=====================================  ====================================
figure                                 grade at 0784700 (release run's)
=====================================  ====================================
inferred gates in synthesis            314 for 2,901 bits, at most 10 a gate
                                       (308 for 2,832)
gates in the layout                    559 inferred gates and copies and the
                                       RTL's 5 unit gates: 526 ``sdlclkp_4``,
                                       1 ``sdlclkp_2``, 37 ``sdlclkp_1``
                                       (574 and 5)
enable registers left ungated          162 registers whose sets do not pay
                                       and the two output data registers
                                       (``tools/fast_gating_except.tcl``),
                                       180 bits with a late or untimed
                                       enable, 66 bits in sets too small
registers joined or removed            688 joined to an equal one, 334
                                       removed (290 in release 1.3)
synthesized cells                      58,042 (58,462; 61,975 in 1.3)
=====================================  ====================================

The grade's figures
-------------------

From the grade's record and release sign-off runs at 0784700 and its clock
report, with the release run's grade in the last column.

=====================================  ====================  ==========================  ==================
target                                 limit                 grade at 0784700            release run (cg8)
=====================================  ====================  ==========================  ==================
clock ``clk`` at ss_100C_1v60          8.33 ns               setup slack +0.230 ns       +0.124 ns
hold at ff_n40C_1v95                   0 ns                  +0.200 ns                   +0.151 ns
shift mode, both clocks                40 ns                 setup slack +3.856 ns       +2.898 ns
                                                             (crossing bound)
power on the workload at tt (goal)     162.9 mW              161.44 mW (132,678 nJ),     161.79 mW
                                                             met (estimate)
port registers from the clock mean     0.5 ns (sign-off)     met, worst +0.261 ns        +0.511 ns, failed
``clk`` skew (goal)                    0.30 ns               0.727 ss, 0.401 tt, 0.261   0.686, 0.445, 0.290
                                                             ff; missed, listed
SRAM clock pins from the mean (goal)   0.30 ns               -0.097 to +0.381 ss         up to +0.319 ss
                                                             (listed), +0.209 tt,
                                                             +0.125 ff (estimates)
clock pin slew at tt                   150 ps (aim 135)      132 ps, none over the aim   149 ps
utilization at the end                 66%                   61.6% (51.7% at the start)  62.6%
static IR drop, DRC, LVS, antennas     3%, clean             0.19% (estimate), 0,        --
                                                             clean, 0
=====================================  ====================  ==========================  ==================

In the grade at 0784700 the routed timing repair ended its three rounds at
+0.210 ns of setup at ss and +0.200 ns of hold at ff in ``func`` on
OpenROAD's extraction. The balance started at a derated spread of 0.763 ns
at ss, and its one pass of 103 steps came out at +0.120 ns of hold at ff once
routed, under the 0.15 ns margin, so it was taken back whole and the tree
stands as the tree builder and the routed repair left it. In the release
run's grade the balance kept one pass of 22 steps (0.861 to 0.720 ns).

The grade's worst paths
-----------------------

From the record run of the grade at 0784700 (``timing/MODE/CORNER``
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

In the release run's grade the worst setup path was ``u_ctrl.pass_x_step[3]``
to ``u_resample.u_window.issued_odd_phase[4]`` at +0.124 ns (27 cells, 12 of
them repair buffers, launch 0.61 ns after capture) and the worst hold path
``u_smooth.u_queue.storage[6][2]`` to ``u_stream_out.m_map_tdata[17]`` at
+0.151 ns.

Clock-gating checks at the gates' enables, from ``make fast-gating-checks``
on the release sign-off's own database and parasitics of the grade:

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
for the flops' hold. The grade at 0784700 is reported; the release run's
grade read +0.408 and +0.400 ns on the balance's own timing.

Clock reports
-------------

Arrivals from the clock edge, without derates, on OpenROAD's extraction of
each build's final DEF (min / mean / max, ns). The baseline's and the ECO
database's are the release run's clock reports, equal to release 1.3's as
their layouts are; the grade's is the clock report of 0784700.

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
at ss shown as ``LISTED`` against the pending rows ``fse_fast_clock_skew``
and ``fse_fast_sram_clock_offset``. ``ring_clk`` arrives at its 381 registers
at 4.347 ns (ss), 2.423 ns (tt) and 1.574 ns (ff) on average in the grade,
with 0.234 ns of skew at ss. The clock pin slew limit of 150 ps is judged at
tt.

Own checks
----------

In the release run, after the three sign-off runs, every own check passed:
the model checks, the reset checks on the RTL, the synthesized and the placed
netlists, the baseline's scan flush, the floorplan checks (the grade's start
at 51.7% under the frozen outline's rule), the flow checks (no finding), the
baseline's and the grade's equivalence proofs (``make fast-equiv`` and ``make
fast-equiv-layout``: equivalent), the three hand-offs, the banned-cell counts,
the grade's utilization (51.7, 58.4, 60.9, 62.6, 62.6 and 62.6%), the three
clock reports (the baseline's SRAM pins at ss and the grade's skew at ss and
tt and SRAM pins at ss as listed misses), the grade's gate trace (5 unit
gates on ``scan_mode``, 574 inferred gates and copies on ``scan_en``), its
scan flush with 313 gate enables held low and its capture run (2,832 gated
flops kept their bits, 3,247 of 9,934 other flops changed), and the frozen
cell count (218 banned cells, 0.40% of 54,528).

On the grade at 0784700 the same grade checks passed: the gate trace (559
inferred gates and copies on ``scan_en``), the scan flush and the capture run
(2,901 gated flops kept their bits), both proofs, the floorplan check, the
banned-cell count and the utilization record (51.7% to 61.6%). Its
``make fast-utilization`` call failed at first on a path to the baseline's
views, which the run's build folder lacked; the target now names the grade's
own folder, and the record was made by the same script by hand.

Not run, and open
-----------------

- The grade's ``clk`` skew misses its 0.30 ns goal at ss and tt, and the
  focus unit's energy SRAMs' clock pins lie over 0.30 ns from the mean at
  ss. Both are listed misses of the clock report (``signoff/pending``):
  the tree builder reaches each gate through a leaf buffer as it reaches a
  flop, so the gate's delay comes on top, and the balance, held to the
  timing margins, kept one pass. Two routed steps against the late gates
  were tried and not kept (``runs/fast-gating.rst``). The gated leaves are
  not balanced against the free ones before routing beyond the tree
  builder's own balance.
- On sign-off's extraction the frozen baseline's smoothing-filter SRAM clock
  pins lie up to +0.586 ns from the flops' mean at ss (listed miss). The
  layout stays as released.
- The scan flush and the capture run on the placed netlist, before the tree
  and the copies of the gates; the capture shows an open gate only where its
  flops' data differ from the bits shifted in (``doc/verification.rst``).
- Post-route downsizing with the held inputs freed (P4) and a
  workload-driven power test were not built.
- As in release 1.3: the ``rtl`` check leaves some compare points to random
  simulation, three mutants survive within the bars, the hand-off models
  leave out the exceptions that the SDC copies carry, and SRAM figures are
  estimates.
