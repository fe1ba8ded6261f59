Release 1.0
===========

Release 1.0 is the frozen baseline on the kit as installed and the late kit's
ECO database on the updated kit, both built from commit 8ca7a52 and signed
off in one clean build. The build began as ``make signoff
SIGNOFF_ARGS='--release --record'`` in a fresh clone of commit 8ca7a52 with
an empty ``build/``. It synthesized the RTL, ran every layout stage to the
final views and the GDS, built the ECO on the updated kit and its reference
synthesis, and ran every own check, which passed. Both sign-off calls stopped
at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

because the command records in no release run. ``make release`` (commit
3f2c8c7) was then added for this, and its steps ran in the same clone on
that build, which they did not rebuild: a run of each level with
``--record --only bench,placement,slack,constrained,exceptions,sdc,power,size,routing,frozen,goals``,
which wrote ``runs/signoff.csv`` (the two ran side by side), then ``make
signoff SIGNOFF_ARGS=--release``, which ran the whole sign-off of each level
with the release bars, one after the other, and every own check again. The clone
was brought to commit 77f0d6a for these steps, and the commits after 8ca7a52
up to it changed only the Makefile, the pictures' make rules and run records,
none of them an input of a built file. Because the final target had named the
layout pictures before their make rule defined them, the first call drew only
the placement picture, and ``flow/picture.tcl`` was run by hand in the clone
on the same database for the others (fixed at 77f0d6a).

The release runs ended with::

    SIGNOFF PASS fse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fse_eco: 31 passed; not applicable: rebuilt, levels, faults

Every check of each level passed, ``record`` among them against the figures
of the record runs (18 and 19 items), and ``drc`` took 2,255 and 2,167 s.

.. image:: release-1.0.png
   :height: 300px
   :alt: the routed baseline, north up

The routed baseline at a readable size is ``release-1.0-die.png`` (2 um a
pixel, with the channel and corridor widths), with crops of the north end
(``release-1.0-north.png``) and of macro row 4 with its channels
(``release-1.0-row.png``) at 0.5 um a pixel. ``release-1.0-units.png`` is the
placement with the cells coloured by unit: the resampler by src0 and src1,
the focus unit by luma0 to luma2, and the smoothing filter by smooth0 to
smooth3 and the south end, as the specification's floorplan section
describes.

Figures against the limits
--------------------------

=====================================  =====================  ===================  ===================
figure                                 limit                  baseline             ECO database
                                                              (installed kit)      (updated kit)
=====================================  =====================  ===================  ===================
verdict with ``--release``             SIGNOFF PASS           SIGNOFF PASS         SIGNOFF PASS
setup slack, func, ss                  0                      +0.246 ns            +0.265 ns
setup slack, shift, ss                 0                      +2.720 ns            +2.618 ns
hold slack, both modes, ff             0                      +0.167 ns            +0.172 ns
clk port registers from the mean, ss   0.5 ns                 0.164 ns             0.212 ns
clock slew at the flops, tt            150 ps                 129 ps               135 ps
static IR drop (SRAMs at 5 mW)         3%                     0.19%                0.19%
power on the workload, tt (estimate)   --                     161.7 mW             162.9 mW
throughput on the workload             1950 pixels/kcycle     2000                 2000
die                                    4,303,900 to           1197.84 x 3593.12    the same
                                       4,304,000 um2          um, 4,303,983 um2
synthesized cells                      110,000 at most        54,528               54,795 (reference
                                                                                   without banned cells)
placed standard cells                  --                     72,328               72,536
cell area, utilization of the          --                     812,589 um2, 63.3%   814,586 um2, 63.4%
placeable core
banned instances                       0 after the ECO        218 (0.40%)          0
frozen cells moved or removed          3,616 (5%)             --                   249
DRC, LVS, antennas                     clean                  0, clean, 0          0, clean, 0
=====================================  =====================  ===================  ===================

Worst paths
-----------

The tables give, for each build, the five worst setup paths of each mode at
ss and the five worst hold paths at ff, from sign-off's reports of the release
run (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), summarized by
``scripts/path_summary.py``. Register names drop the ``$_DFF...`` suffix of
synthesis.

Baseline, setup at ss:

=====  ===============================================  ====================================================  =========
mode   start                                            end                                                   slack
=====  ===============================================  ====================================================  =========
func   ``u_smooth.g_lane[0].u_lane.dividend[12]``       ``u_smooth.g_lane[0].u_lane.u_divider.remainder[1]    +0.246 ns
                                                        [9]``
func   the same                                         ``...remainder[1][15]``                               +0.247 ns
func   the same                                         ``...remainder[1][10]``                               +0.257 ns
func   the same                                         ``...remainder[1][14]``                               +0.263 ns
func   the same                                         ``...remainder[1][13]``                               +0.270 ns
shift  ``u_ring.cmd_payload[157]``                      ``u_ctrl.queue_set[3]``                               +2.720 ns
shift  the same                                         ``u_ctrl.queue_set[14]``, ``[38]``, ``[5]``, ``[6]``  +2.720 to
                                                                                                              +2.721 ns
=====  ===============================================  ====================================================  =========

The func paths are the first subtraction of the smoothing divider in lane 0:
7.8 ns of data over 19 cells, of which a ``buf_4`` repair buffer on the
dividend's long net takes 0.90 ns, launched 0.69 ns after its capture clock
inside the gated smoothing tree. That skew, not the logic, sets the slack. The
shift paths are the command payload's crossing from the ring node to the
control's queue, under the 9.09 ns bound of the crossings: 5.8 ns over 14
cells, of which 8 are repair buffers along the wire between the two units.

Baseline, hold at ff (the same five paths in both modes):

===============================================  ===================================================  =========
start                                            end                                                  slack
===============================================  ===================================================  =========
``u_focus.slot_luma[2][5]``                      ``u_focus.slot_luma[3][5]``                          +0.168 ns
``u_blend.u_map_skid.spare_data[36]``            ``u_mapupd.u_map.spare_data[33]``                    +0.168 ns
``u_smooth.fetch_entries[7]``                    ``u_focus.energy_write_addr[0]``                     +0.168 ns
``u_smooth.g_lane[1].u_lane.tap_index_1[24]``    ``u_smooth.g_lane[1].u_lane.tap_index_look[24]``     +0.171 ns
``u_smooth.g_lane[0].u_lane.plane_sum[2]``       ``u_smooth.g_lane[0].u_lane.weight_sum[2]``          +0.171 ns
===============================================  ===================================================  =========

Each is a register that feeds the next through at most one buffer (0.20 to
0.27 ns), captured 0.22 to 0.23 ns later than it launches. The flow's hold
repair aims at 0.15 ns, so these stand at that margin and the skew of their
branches.

ECO database on the updated kit, setup at ss:

=====  ===============================================  ====================================================  =========
mode   start                                            end                                                   slack
=====  ===============================================  ====================================================  =========
func   ``u_smooth.g_lane[0].u_lane.dividend[12]``       ``u_smooth.g_lane[0].u_lane.u_divider.remainder[1]    +0.265 ns
                                                        [10]``
func   the same                                         ``...remainder[1][14]``                               +0.272 ns
func   the same                                         ``...remainder[1][13]``                               +0.279 ns
func   the same                                         ``...remainder[1][17]``                               +0.281 ns
func   the same                                         ``...remainder[1][16]``                               +0.287 ns
shift  ``u_ring.cmd_payload[157]``                      ``u_ctrl.queue_set[3]``                               +2.618 ns
shift  the same                                         ``u_ctrl.queue_set[14]``, ``[38]``, ``[5]``, ``[6]``  +2.619 ns
=====  ===============================================  ====================================================  =========

They are the baseline's paths. On the divider path the raised capacitance
slows the ``buf_4`` on the dividend's long net from 0.90 to 0.96 ns, and the
launch clock comes 0.71 ns after the capture clock (0.69 ns in the
baseline), while the whole tree is later by about 0.15 ns. The crossing paths
lost 0.10 ns to the raised capacitance of their long wire.

ECO database, hold at ff (the same five paths in both modes):

================================================  ===================================================  =========
start                                             end                                                  slack
================================================  ===================================================  =========
``u_smooth.g_lane[1].u_lane.tap_index_look[47]``  ``u_smooth.g_lane[1].u_lane.tap_index_2[47]``        +0.172 ns
``u_smooth.g_lane[0].u_lane.plane_sum[2]``        ``u_smooth.g_lane[0].u_lane.weight_sum[2]``          +0.172 ns
``u_smooth.g_lane[1].u_lane.tap_index_1[24]``     ``u_smooth.g_lane[1].u_lane.tap_index_look[24]``     +0.172 ns
``u_smooth.g_lane[0].u_lane.tap_index_1[38]``     ``u_smooth.g_lane[0].u_lane.tap_index_look[38]``     +0.173 ns
``u_smooth.g_lane[1].u_lane.tap_conf[4]``         ``u_smooth.g_lane[1].u_lane.tap_conf_2[4]``          +0.173 ns
================================================  ===================================================  =========

These are direct register-to-register paths in the smoothing lanes (0.20 ns
of data against 0.22 to 0.24 ns of later capture), held at the ECO repair's
0.15 ns hold margin.

The ECO's worst setup path before its repair, on the updated rules, was
-0.089 ns from ``u_smooth.gather_map[3][1]`` to ``u_smooth.window[3][5][1]``
(8.13 ns of data over 17 cells, 10 of them repair buffers, launched 0.56 ns
after its capture clock), and one repair round took it to +0.219 ns in the
repair's own view (``reports/eco_before_repair_setup.rpt`` and
``eco_final_setup.rpt`` of ``build/eco``).

Own checks
----------

``make signoff`` ran the project's own checks after the sign-off calls, with
``make -k``, so that a failing check does not stop the others. They ran in both calls
on the same build, and each passed both times. The lines of the second call::

    13 of 13 checks passed
    PASS tests/cases matches the model (8 cases)
    reset-x: PASS, 24 control outputs known at every sample   (RTL, synthesized, placed)
    scan-sim: PASS, 9 chains shift exactly their length (flops 0: 1640, ... 7: 1637, 8: 381)
    check: all floorplan and scan targets met
    check_flow: 0 findings, 0 not listed
    Verdict: EQUIVALENT (exit 0)   (synthesized netlist, and routed netlist with scan_en low)
    clock_report: every bound met at slow, fast, typical   (baseline, and ECO on the updated kit)
    handoff: every view present and consistent   (baseline and ECO)
    banned share 0.00% of 71201 cells (limit 0.00%)   (ECO layout)
    banned share 0.40% of 54528 cells (limit 2.00%)   (frozen netlist)

The four-state reset check ran on the RTL, the synthesized netlist and the
placed netlist, and the scan shift simulation on the placed netlist. The
equivalence proofs are the synthesized netlist against the RTL and the
routed netlist, with ``scan_en`` held low, against the RTL. The hand-off
check ran on both builds' views, each written one corner a session.

Clock reports
-------------

=============  ======  =========================  ========  =======================
build and kit  corner  ``clk`` flops min / mean   skew      SRAM pins from the mean
                       / max (ns)                           (estimate)
=============  ======  =========================  ========  =======================
baseline       ss      5.635 / 5.770 / 6.299      0.665 ns  -0.129 to +0.478 ns
baseline       ff      2.058 / 2.110 / 2.291      0.233 ns  -0.060 to +0.157 ns
baseline       tt      3.119 / 3.199 / 3.488      0.370 ns  -0.085 to +0.258 ns
ECO, updated   ss      5.780 / 5.919 / 6.344      0.565 ns  -0.130 to +0.389 ns
ECO, updated   ff      2.107 / 2.160 / 2.318      0.211 ns  -0.060 to +0.133 ns
ECO, updated   tt      3.199 / 3.281 / 3.531      0.332 ns  -0.087 to +0.222 ns
=============  ======  =========================  ========  =======================

Every bound of the clock report was met. The latest SRAM clock pin of the
baseline, ``u_smooth.u_smooth1.u_macro/clk0``, is +0.478 ns from the flops'
mean at ss, against the 0.5 ns bound: the gated smoothing tree is the latest
branch of ``clk``, and its skew at ss is 0.665 ns against 0.273 ns in
signoff-full3. The ECO's two buffered clock nets lie in that branch, and its
skew came down to 0.565 ns. ``ring_clk`` reaches 381 flops with 0.133 ns of
skew at ss (0.132 ns on the ECO).

Not run, and open
-----------------

Nothing is open in ``signoff/pending``, which is empty, and nothing stands
as a miss. These were not run or stay as weaknesses:

- ``make release`` has not run as one command from a clean checkout. Its
  steps ran by hand in the clone of 8ca7a52 after ``make signoff`` with
  ``--release --record`` had built everything and stopped at the sign-off
  calls, and the two record runs ran side by side.
- The ``rtl`` check proved all but 82 of 41,400 compare points of the
  baseline, which rest on 20,000 random cycles (sums of the smoothing
  filter's lanes). The DRC deck does not check density or the SRAMs' insides.
- Three mutants survive within the bars (28 of 30 and 19 of 20 caught); the
  verification notes give the reason for each.
- The SRAM read paths, power and IR drop rest on the SRAM's typical-only
  view and are estimates.
- The latest SRAM clock pin of the baseline is 0.022 ns inside the clock
  report's 0.5 ns bound at ss, behind the gated smoothing tree, whose skew
  also sets the worst setup paths.
- The units stand where timing placed them, not where the floorplan's table
  plans them (ring node and control at row 5, for example), as the
  specification's floorplan section says.
- The hand-off timing models leave out the clock-crossing bounds and the hold
  false paths, and there is no model of the shift mode.
