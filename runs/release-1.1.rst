Release 1.1
===========

Release 1.1 adds the 120 MHz grade, ``fse_fast``, to release 1.0's two
builds: the 110 MHz baseline on the kit as installed and its ECO database on
the updated kit. All three were built from commit c29cc2d and signed off in
one run: ``make release`` as one command in a fresh clone of c29cc2d whose
``build/`` was a link to an empty folder, on 2026-12-23, with signoff 1.6d
and the tool versions of ``tools/README.rst``. The command took 86 min 57 s
of wall time (382 min of CPU) and ended without an error. In order, it:

1. synthesized the RTL and ran every layout stage of the baseline to its
   final views and GDS, then ran ``signoff run signoff/fse.toml --record
   --only bench,placement,slack,constrained,exceptions,sdc,power,size,routing,frozen,goals``;
2. built the ECO on the updated kit and its reference synthesis, and ran the
   same record run of ``fse_eco``;
3. built the grade (``make fast``) from the ECO's reference netlist on the
   updated kit, and ran the same record run of ``fse_fast``;
4. ran ``make release-defs``, which printed ``build/layout/final.def: OK``
   and ``build/eco/final.def: OK`` against release 1.0's sums;
5. ran ``make signoff SIGNOFF_ARGS=--release``: the whole sign-off of
   ``fse``, ``fse_eco`` and ``fse_fast`` with the release bars, one after the
   other, and then every own check.

The record runs ended with ``SIGNOFF PARTIAL`` (10, 11 and 10 groups passed,
the rest not run, as ``--only`` asks) and wrote ``runs/signoff.csv`` with the
same figures that it held, so the file did not change. The release runs
ended with::

    SIGNOFF PASS fse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fse_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fse_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of each level passed, ``record`` among them (18, 19 and 18
items), and ``drc`` took 1,097, 1,253 and 1,139 s. The check lines, figures
and verdicts of the three runs are in ``release-1.1-signoff.txt``.

The final DEFs had these md5 sums: baseline
59943e720fc3554d8475e949117841c8 and ECO 30541d68193aaa7beea28543d6aac7f7
(release 1.0's), grade 55894e227843dd2a7284c7e3d211eb43. The baseline's and
the ECO's worst paths and clock reports are therefore release 1.0's
(``release-1.0.rst``), and this run gave the same figures for them.

.. image:: release-1.1.png
   :height: 300px
   :alt: the routed 120 MHz grade, north up

``release-1.1.png`` is the grade's routed layout and
``release-1.1-units.png`` its placement coloured by unit, both drawn by this
run (``build/fast/reports/layout.png`` and ``units_place.png``). They are
byte for byte ``fast-f10.png`` and ``fast-f10-units.png``: the released grade
is the layout of f10 (``fast-signoff.rst``).

Figures against the limits
--------------------------

All from this run's reports, but two figures that scripts gave afterwards on
this run's DEFs: the utilization of the baseline and the ECO
(``scripts/utilization.py``; the run counts it for the grade alone, whose
limit it is), and the grade's banned instances (``scripts/count_cells.py
--freeze --limit 0`` on ``build/fast/final.def``: ``banned share 0.00% of
74520 cells``), which the run did not count.

=====================================  ==================  ==================  ==================  ==================
figure                                 limit               baseline            ECO database        120 MHz grade
                                                           (installed kit)     (updated kit)       (updated kit)
=====================================  ==================  ==================  ==================  ==================
verdict with ``--release``             SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
``clk`` period in ``func``             9.09 ns; grade      9.09 ns             9.09 ns             8.33 ns
                                       8.33 ns
setup slack, func, ss                  0                   +0.246 ns           +0.265 ns           +0.113 ns
setup slack, shift, ss (40 ns)         0                   +2.720 ns           +2.618 ns           +2.774 ns
hold slack, both modes, ff             0                   +0.168 ns           +0.172 ns           +0.153 ns
longest crossing and reset bound       the period          9.09 ns             9.09 ns             8.33 ns
clk port registers from the mean, ss   0.5 ns              0.164 ns            0.212 ns            0.190 ns
clock slew at the flops, tt            150 ps              129 ps              135 ps              123 ps
``clk`` skew at ss, clock report       grade: 0.30 ns      0.665 ns            0.565 ns            0.299 ns
                                       (goal)
SRAM clock pins from the flops'        0.5 ns; grade:      -0.129 to           -0.130 to           -0.072 to
mean, ss (estimate)                    0.30 ns (goal)      +0.478 ns           +0.389 ns           +0.112 ns
static IR drop, VDD / VSS              3%                  0.18 / 0.19%        0.18 / 0.19%        0.19 / 0.20%
(SRAMs at 5 mW, estimate)
power on the workload, tt (estimate)   --                  161.7 mW            162.9 mW            172.9 mW
throughput on the workload             1950 pixels/kcycle  2000                2000                2000
die                                    4,303,900 to        4,303,983 um2       the same            the same
                                       4,304,000 um2       (1197.84 x 3593.12
                                                           um)
synthesized cells                      110,000 at most     54,528              54,795 (without     54,795 (the ECO's
                                                                               banned cells)       reference)
utilization, start / final             grade: 66% at the   54.9 / 63.2%        -- / 63.4%          54.9 / 64.8%
                                       end
banned instances                       0 after the ECO     218 (0.40%)         0                   0 (counted
                                                                                                   afterwards)
frozen cells moved or removed          3,616 (5%)          --                  249                 --
DRC, LVS, antennas, router             clean               0, clean, 0, 0      0, clean, 0, 0      0, clean, 0, 0
=====================================  ==================  ==================  ==================  ==================

The grade's utilization after each stage (``make fast-utilization``) was
54.9% after the floorplan, 61.8% after placement, 63.6% after the tree and
64.8% after routing, the antenna stage and the final views.

The grade's worst paths
-----------------------

From ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of the grade's
release run, summarized by ``scripts/path_summary.py --count 5``. Register
names drop the ``$_DFF...`` suffix of synthesis.

Setup in ``func`` at ss (8.33 ns):

======  ==========================================  ==============================================================
slack   path                                        what limits it
======  ==========================================  ==============================================================
+0.113  ``m_pix_tready`` to the enable of           the port budget: the 3.6 ns input delay counts from the
        ``u_stream_out.m_pix_tdata[28]``            reference register's clock (6.30 ns, in the gated smoothing
                                                    branch), the capture register is clocked at 5.60 ns, and the
                                                    enable's fan-out takes 2.79 ns over 14 cells (the input
                                                    buffer, 7 repair inverters and buffers, 6 gates), with the
                                                    scan flop's 0.85 ns setup at DE
+0.120  ``u_smooth.g_lane[0].u_lane.range_index     logic: 7.53 ns over 15 cells (8 repair buffers), one
        [62]`` to ``...range_weight[63]``           ``or3_2`` of 1.42 ns, launched 0.49 ns after the capture
                                                    clock (6.24 against 5.75 ns), inside the smoothing branch
+0.136  ``m_pix_tready`` to ``m_pix_tdata[27]``     the same enable fan-out, to registers clocked 16 ps later
+0.136  ``m_pix_tready`` to ``m_pix_tdata[22]``     the same
+0.136  ``m_pix_tready`` to ``m_pix_tdata[30]``     the same
======  ==========================================  ==============================================================

Setup in ``shift`` at ss: the five worst are crossings from
``u_ring.cmd_payload[157]`` to the control's queued parameter registers
(``u_ctrl.queue_set[32]``, ``[13]``, ``[34]``, ``[14]`` and ``[36]``),
+2.774 to +2.775 ns against the 8.33 ns bound of the crossings (the 40 ns
shift clock does not bind). Each has 4.98 ns of data over 9 cells: the
``sedfxtp_1`` clock-to-output of 1.01 ns and 5 repair buffers along the wire
from the ring node to the control.

Hold at ff (the same five paths in both modes):

=======  =================================================  =================================================
slack    start                                              end
=======  =================================================  =================================================
+0.153   ``u_blend.depth_1[10]``                            ``u_mapupd.stage_word[57]``
+0.154   ``u_smooth.g_lane[0].u_lane.tap_conf[28]``         ``u_smooth.g_lane[0].u_lane.tap_conf_2[28]``
+0.162   ``u_blend.u_map_skid.spare_data[45]``              ``u_mapupd.u_map.out_data[36]``
+0.163   ``u_blend.depth_4[3]``                             ``u_stream_out.u_skid.spare_data[20]``
+0.165   ``u_blend.blend_data[21]``                         ``u_mapupd.stage_guide[3]``
=======  =================================================  =================================================

Each is one register feeding the next with no cell between (0.21 to 0.25 ns
of clock-to-output), captured 0.18 to 0.23 ns after it launches; the flow's
hold repair aims at 0.15 ns, so these stand at that margin plus the skew
between their branches.

Own checks
----------

``make signoff`` ran the own checks after the three sign-off calls, with
``make -k``; each passed. Their lines::

    13 of 13 checks passed
    PASS tests/cases matches the model (8 cases)
    reset-x: PASS, 24 control outputs known at every sample   (RTL, synthesized, placed)
    scan-sim: PASS, 9 chains shift exactly their length (flops 0: 1640, ... 7: 1637, 8: 381)
    check: all floorplan and scan targets met                  (baseline, and the grade's placement)
    check_flow: 0 findings, 0 not listed
    Verdict: EQUIVALENT (exit 0)   (synthesized netlist, and routed netlist with scan_en low)
    clock_report: every bound met at slow, fast, typical       (baseline, ECO, and the grade at 0.30 ns)
    handoff: every view present and consistent                 (baseline, ECO and grade)
    banned share 0.00% of 71201 cells (limit 0.00%)            (ECO layout)
    utilization: the last stage is within 66.0%                (grade)
    banned share 0.40% of 54528 cells (limit 2.00%)            (frozen netlist)

The grade's hand-off (``make fast-handoff``) wrote its views on the updated
kit with 8.33 ns resolved in the SDC copies (``fse_func.sdc``: 4 places,
``fse_shift.sdc``: 2 places), and its check passed every item, the shift
models' 19 scan ports among them. Each corner's models were written in a
session of their own.

Clock reports
-------------

Arrivals of ``clk`` at its 13,117 registers from the clock edge, without
derates, from the release run's ``make clock-report``,
``eco-clock-report`` and ``fast-clock-report``:

==============  ======  =========================  ========  ===========================
build and kit   corner  min / mean / max (ns)      skew      SRAM pins from the mean
                                                             (estimate)
==============  ======  =========================  ========  ===========================
baseline        ss      5.635 / 5.770 / 6.299      0.665 ns  -0.129 to +0.478 ns
baseline        tt      3.119 / 3.199 / 3.488      0.370 ns  -0.085 to +0.258 ns
baseline        ff      2.058 / 2.110 / 2.291      0.233 ns  -0.060 to +0.157 ns
ECO, updated    ss      5.780 / 5.919 / 6.344      0.565 ns  -0.130 to +0.389 ns
ECO, updated    tt      3.199 / 3.281 / 3.531      0.332 ns  -0.087 to +0.222 ns
ECO, updated    ff      2.107 / 2.160 / 2.318      0.211 ns  -0.060 to +0.133 ns
grade, updated  ss      5.727 / 5.891 / 6.026      0.299 ns  -0.072 to +0.112 ns
grade, updated  tt      3.148 / 3.255 / 3.334      0.186 ns  -0.051 to +0.056 ns
grade, updated  ff      2.073 / 2.140 / 2.186      0.114 ns  -0.038 to +0.034 ns
==============  ======  =========================  ========  ===========================

The grade met its goals: ``clk`` skew at ss 0.299 ns (goal 0.30 ns), and
every SRAM clock pin within 0.112 ns of the flops' mean at every corner (goal
0.30 ns). Its earliest and latest SRAM pins are ``u_focus.u_energy0`` and
``u_focus.u_energy3``. Its mean ``clk`` latency at ss is 0.028 ns earlier
than the ECO database's (5.891 against 5.919 ns), at tt 0.026 ns and at ff
0.020 ns earlier. ``ring_clk`` reaches 381 registers with a mean latency of
4.094, 2.285 and 1.504 ns at ss, tt and ff (skew 0.042, 0.023 and 0.024 ns),
against 3.578, 2.010 and 1.321 ns on the ECO database. The integration notes
give what the top level takes up from these differences.

Not run, and open
-----------------

Nothing is open in ``signoff/pending``, which is empty, and nothing stands
as a miss. These were not run or stay as weaknesses:

- The grade's ``clk`` skew at ss meets its 0.30 ns goal by 1 ps. In the
  trials of ``fast-clock.rst``, single changes to the repairs, the skew limit
  or the leaf balance gave 0.293 to 0.432 ns, and larger changes to the tree
  0.603 ns (sink clusters of 12) and 0.888 ns (clock gates at their flops'
  centroid), so any later change to the grade's layout must measure it
  again.
- The grade's worst setup path is the ``m_pix_tready`` input budget, counted
  from a reference register in the gated smoothing branch that is clocked
  0.71 ns after the output registers. The top level sees this only through
  the SDC copies.
- The ``rtl`` check proved all but 82 (baseline), 85 (ECO) and 89 (grade) of
  41,400 compare points, which rest on 20,000 random cycles (sums of the
  smoothing filter's lanes). The DRC deck does not check density or the
  SRAMs' insides.
- Three mutants survive within the bars (28 of 30 and 19 of 20 caught); the
  verification notes give the reason for each.
- The SRAM read paths, power, IR drop and the SRAM clock pin figures rest on
  the SRAM's typical-only view and are estimates.
- The units of each build stand where timing placed them, not in the rows of
  the floorplan table; for the grade, guides to those rows cost 4.8 ns at
  placement (``fast-guides.rst``).
- The hand-off timing models leave out the exceptions with ``-through`` or
  ``-to`` (the crossing bounds and the hold false paths), which the SDC
  copies carry.
- The baseline's latest SRAM clock pin is 0.022 ns inside the clock report's
  0.5 ns bound at ss, as in release 1.0.
- The release run counted no banned cells in the grade's layout; the count
  above was made afterwards on its final DEF, and ``make fast-cells``, added
  after this run, makes it one of the own checks.
- CI was not part of this run; it runs on the commit that lands.
