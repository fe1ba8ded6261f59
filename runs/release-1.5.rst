Release 1.5
===========

Release 1.5 bounds the 120 MHz grade's clock tree. The tree builder now
keeps the way between two cells of the tree within 400 um
(``flow/fast/config.tcl``, trial ct2 of ``runs/fast-gating.rst``), where
release 1.4's tree hung its latest registers 700 um and two hops of 0.6 to
0.7 ns from the middle. The routed ``clk`` skew at ss falls from 0.727 to
0.516 ns, and every SRAM clock pin now lies within 0.30 ns of the flops'
mean at every corner, so that goal is met and its pending row is gone. The
skew goal of 0.30 ns at ss is still missed. The netlists, the baseline and
the ECO database are those of release 1.4.

The release run
---------------

All three builds were made from commit 8a11439 and judged in one run:
``make release`` as one command in a fresh clone of 8a11439 whose
``build/`` was a link to an empty folder, on 2026-12-24, with signoff 1.6d
and the tool versions of ``tools/README.rst``. It ran the same steps as the
release 1.4 run (``runs/release-1.4.rst``): each build with its record run,
``make release-defs``, then ``make signoff SIGNOFF_ARGS=--release`` with
every own check of that commit.

The record runs ended with ``SIGNOFF PARTIAL`` as ``--only`` asks (10, 11
and 10 groups passed); the grade's record run rewrote its rows of
``runs/signoff.csv`` (setup +0.219 ns, hold +0.200 ns, 161.90 mW, cell area
793,919 um2, wire 3.771 m), which are committed with this record. The
release runs ended with::

    SIGNOFF PASS fse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fse_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fse_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make release-defs`` printed ``build/layout/final.def: OK`` and
``build/eco/final.def: OK``, every own check passed (among them the grade's
equivalence proofs, the gate trace with 5 unit gates on ``scan_mode`` and
559 inferred gates and copies on ``scan_en``, the scan flush and capture on
the placed and the final netlists with 2,901 gated flops keeping their
bits, the utilization record from 51.7% to 61.8%, the clock report with the
skew at ss and tt as listed misses and every SRAM pin within its bound, and
the clock split), and ``make release`` ended without error after
109 min 13 s. The check lines are in ``release-1.5-signoff.txt``. The
grade's final DEF and its pictures (``release-1.5.png``,
``release-1.5-units.png``) equal those of trial ct2 byte for byte.

Power
-----

By part, from the record runs' power checks (``scripts/power_breakdown.py``;
full output in ``release-1.5-power.txt``):

================================  ==========  ==========  ==========  ==========  ==========
part, mW (nJ)                     baseline    ECO         grade       grade,      grade
                                              database                release     against
                                                                      1.4         1.4
================================  ==========  ==========  ==========  ==========  ==========
SRAMs, fixed allowance            70.00       70.00       70.00       70.00       0
SRAMs, Liberty power              26.11       26.11       28.42       28.42       0
registers                         36.24       36.35       27.53       27.54       -0.01
clock tree buffers                16.46       16.93       19.63       19.22       +0.41
clock gates                       0.04        0.04        1.21        1.21        0
timing repair buffers             6.72        7.14        7.82        7.79        +0.03
the units' logic                  4.61        4.72        5.52        5.53        -0.01
slew and load repair buffers      0.80        0.85        1.17        1.08        +0.09
hold buffers                      0.28        0.30        0.35        0.41        -0.06
other cells                       0.41        0.43        0.25        0.24        +0.01
total                             161.66      162.87      161.90      161.44      +0.46
                                  (144,638)   (145,721)   (133,055)   (132,678)   (+377)
================================  ==========  ==========  ==========  ==========  ==========

The grade draws 161.90 mW on the workload at tt (133,055 nJ over
821,846 ns), 1.00 mW under the goal of 162.9 mW and 0.46 mW over release
1.4's grade: the bounded tree has 1,091 clock buffers against 1,032
(19.63 mW against 19.22), and the route stage's hold repair put in 3,366
hold buffers against 3,426. The gates and registers are release 1.4's. Power
rests on the SRAM's typical-only view and is an estimate.

The grade's figures
-------------------

From the release run's record and release sign-off runs and its clock
report, with release 1.4's grade in the last column.

=====================================  ====================  ==========================  ==================
target                                 limit                 release 1.5                 release 1.4
=====================================  ====================  ==========================  ==================
clock ``clk`` at ss_100C_1v60          8.33 ns               setup slack +0.219 ns       +0.230 ns
hold at ff_n40C_1v95                   0 ns                  +0.200 ns                   +0.200 ns
clock-gating checks at the enables     0 ns                  setup +0.666 ns at ss,      +0.667, +0.401
                                                             hold +0.413 ns at ff
shift mode, both clocks                40 ns                 setup slack +3.482 ns       +3.856 ns
                                                             (crossing bound)
power on the workload at tt (goal)     162.9 mW              161.90 mW (133,055 nJ),     161.44 mW
                                                             met (estimate)
port registers from the clock mean     0.5 ns (sign-off)     met, worst -0.181 ns        +0.261 ns
``clk`` skew (goal)                    0.30 ns               0.516 ss, 0.309 tt, 0.197   0.727, 0.401,
                                                             ff; missed, listed          0.261
SRAM clock pins from the mean (goal)   0.30 ns               -0.131 to +0.174 ss,        up to +0.381 ss,
                                                             +0.100 tt, +0.059 ff; met   listed
                                                             (estimates)
clock pin slew at tt                   150 ps (aim 135)      132 ps, none over the aim   132 ps
utilization at the end                 66%                   61.8% (51.7% at the start)  61.6%
static IR drop, DRC, LVS, antennas     3%, clean             0.19% (estimate), 0,        0.19%, 0, clean, 0
                                                             clean, 0
cells in the layout                    --                    564 gates (527 ``_4``, 37   564 gates
                                                             ``_1``), 1,091 clock
                                                             buffers, 3,366 hold
                                                             buffers
verdict with ``--release``             SIGNOFF PASS          SIGNOFF PASS                SIGNOFF PASS
=====================================  ====================  ==========================  ==================

The tree builder's own skew fell from 288 to 205 ps at 5.73 to 5.94 ns of
insertion delay at ss (5.51 to 5.80 ns in release 1.4), and the routed
spread before the balance from 0.763 to 0.541 ns on the balance's derated
reading. The balance's one pass (131 steps) came out at +0.144 ns of hold at
ff once routed, under the 0.15 ns margin, and was taken back whole, as in
release 1.4.

The grade's worst paths
-----------------------

From the release run's record run of the grade (``timing/MODE/CORNER``
reports), summed by ``scripts/path_summary.py``. Clock times carry the SDC's
5% derates.

Setup in ``func`` at ss: the five worst, +0.219 to +0.263 ns, all run from
the output streams' ``m_map_tready`` and ``m_pix_tready`` inputs to
``u_stream_out``'s data and skid registers (``m_map_tdata[15]``, ``[7]``,
``[51]``, ``[18]`` and ``u_skid.out_data[59]``): the input's 3.6 ns budget
from the clock mean, then 16 to 18 cells of enable fan-out, 6 to 8 of them
repair buffers, with an ``a22o_1`` or ``a2bb2o_1`` of 0.43 to 0.67 ns as the
largest stage. In release 1.4 the worst was the same input to
``u_stream_out.left[7]`` at +0.230 ns.

Setup in ``shift`` at ss: the worst are crossings from
``u_ring.cmd_payload[157]`` to the control's registers
(``u_ctrl.accepted[7]`` and ``[6]``, ``u_ctrl.queue_set``), +3.482 ns and
more against the 8.33 ns crossing bound, 10 cells each with the source
flop's 0.74 ns as the largest stage.

Hold at ff: the five worst are single register stages at +0.200 ns
(``u_resample.wait_bank[0]`` to ``read_bank[0]``, the smoothing queue and
lane taps, ``u_mapupd``'s map skid and a resampler filter tap), one flop of
0.20 to 0.21 ns each, captured 0.22 ns after launch, where the routed repair
aimed hold at 0.20 ns; ``shift`` has the same five.

Clock-gating checks at the gates' enables, from ``make fast-gating-checks
GATING_SIGNOFF=build/signoff-runs/record-fast`` on the database and
parasitics of the release run's record run of the grade (run after the
release; the release sign-off keeps no parasitics): setup at ss +0.666 to
+0.682 ns at ``u_stream_out.clockgate$_1_copy1``, ``$_1_copy2``,
``$_2_copy1``, ``$_5`` and ``$_1``; hold at ff +0.413 to +0.435 ns at
``u_stream_in.clockgate$_30``, ``u_smooth.clockgate$_77`` and
``u_focus.clockgate$_7_copy1``, ``$_7_copy2`` and ``$_6``, each a single
stage from an enable register to its gate.


Not run, and open
-----------------

- The grade's ``clk`` skew misses its 0.30 ns goal at ss and tt (0.516 and
  0.309 ns), a listed miss of the clock report (``signoff/pending``). A
  200 um bound took setup under zero and the tree to 8 ns, and a higher
  hold aim that let the balance keep two passes (0.377 ns at ss) took the
  grade over its power goal (``runs/fast-gating.rst``).
- On sign-off's extraction the frozen baseline's smoothing-filter SRAM clock
  pins lie up to +0.586 ns from the flops' mean at ss (listed miss). The
  layout stays as released.
- The gating checks were read after the release run, from its record run's
  database and parasitics.
- As in release 1.4: the capture run shows an open gate only where its
  flops' data differ from the bits shifted in, post-route downsizing with
  the held inputs freed (P4) and a workload-driven power test were not
  built, the ``rtl`` check leaves some compare points to random simulation,
  three mutants survive within the bars, the hand-off models leave out the
  exceptions that the SDC copies carry, and SRAM figures are estimates.
