Release 1.2
===========

Release 1.2 rebuilds the 120 MHz grade, ``fse_fast``, for power: it keeps
release 1.1's baseline and ECO database byte for byte, and builds the grade
from a netlist of its own whose enable registers are plain scan flops behind
multiplexers, with its routed clock tree balanced on extracted wires. All
three builds were made from commit fde68c6 and judged in one run: ``make
release`` as one command in a fresh clone of fde68c6 whose ``build/`` was a
link to an empty folder, on 2026-12-24, with signoff 1.6d and the tool
versions of ``tools/README.rst``. In order, it:

1. synthesized the RTL and ran every layout stage of the baseline to its
   final views and GDS, then ran the record run of ``fse`` (``signoff run
   signoff/fse.toml --record --only
   bench,placement,slack,constrained,exceptions,sdc,power,size,routing,frozen,goals``);
2. built the ECO on the updated kit and its reference synthesis, and ran the
   same record run of ``fse_eco``;
3. synthesized the grade's own netlist (``make fast-synth``), built the grade
   on the updated kit (``make fast``), and ran the same record run of
   ``fse_fast``;
4. ran ``make release-defs``, which printed ``build/layout/final.def: OK``
   and ``build/eco/final.def: OK`` against release 1.0's sums;
5. ran ``make signoff SIGNOFF_ARGS=--release``: the whole sign-off of
   ``fse``, ``fse_eco`` and ``fse_fast`` with the release bars, one after the
   other, and then every own check.

The record runs ended with ``SIGNOFF PARTIAL`` as ``--only`` asks (10, 11
and 9 groups passed; the grade's ``goals`` open on power) and rewrote the
grade's rows of ``runs/signoff.csv``. The release runs ended with::

    SIGNOFF PASS fse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fse_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL fse_fast (not signed off): 28 passed; failed: electrical, goals; not applicable: frozen, rebuilt, levels, faults

The grade failed two checks:

- ``electrical``: one net is over the 0.75 ns slew limit at ss in both modes,
  ``net18589`` from the slew repair buffer ``load_slew18589`` to
  ``u_stream_in.u_map_port.beat_data[47]``'s scan data pin and the antenna
  diode ``ANTENNA_444`` (0.7644 ns). The route stage's repair, with its 20%
  slew margin, and the grade's routed slew repair left it, and the diode was
  already on the net at the route stage.
- ``goals``: the workload power is 170.78 mW against 162.9 mW. The row in
  ``signoff/pending`` is not honoured under the release bars.

Every other check of the grade passed, ``slack``, ``clocks``, ``crossings``,
``antenna``, ``drc``, ``lvs``, ``ir``, ``equiv``, ``rtl`` and ``record``
among them. The check lines of the three runs are in
``release-1.2-signoff.txt``. Because the grade does not sign off, release
1.1's grade (commit c29cc2d, ``runs/release-1.1.rst``) stays the signed-off
120 MHz layout; ``make fast`` at c29cc2d rebuilds it.

Power
-----

The grade draws 170.78 mW on the workload at tt (140,357 nJ over
821,846 ns), against 172.90 mW (142,096 nJ) in release 1.1 and the goal of
162.9 mW. The goal stands in ``signoff/pending``. By part, from the release
runs' power checks (``scripts/power_breakdown.py`` on each level's run; the
baseline's and the ECO database's figures equal release 1.1's):

================================  ============  ============  ============  ==============
part, mW (nJ)                     baseline      ECO database  grade         grade against
                                                                            release 1.1
================================  ============  ============  ============  ==============
SRAMs, fixed allowance            70.00         70.00         70.00         0
SRAMs, Liberty power              26.11         26.11         28.42         0
registers                         36.23         36.35         34.88         -4.56
clock tree and gates              16.50         16.96         21.52         +1.93
timing repair buffers             6.72          7.14          8.45          +0.15
the units' logic                  4.61          4.72          5.73          +0.57
slew and load repair buffers      0.80          0.85          1.39          +0.07
other cells                       0.69          0.73          0.40          -0.27
total                             161.66        162.87        170.78        -2.12
                                  (144,638)     (145,721)     (140,357)     (-1,739)
================================  ============  ============  ============  ==============

The enable registers as plain flops saved 4.56 mW in the registers, and the
multiplexers cost 0.57 mW in the units' logic. The grade's new placement drew
a tree builder's tree of 1,307 clock buffers against release 1.1's 1,044, and
that cost 1.93 mW, as the builder's tree varied by up to 2.3 mW between the
placements of ``runs/fast-power.rst``. What limits the figure: the registers
and the SRAMs' Liberty power hold 63.3 mW beside the 70 mW allowance and are
set by the netlist and the workload, and the leaves of either clock tree and
their nets take about 12.5 mW that the 13,145 clock pins set.

The grade's figures
-------------------

From this run's reports; the baseline's and the ECO database's figures are
release 1.1's, since their final DEFs are the same (``runs/release-1.1.rst``).

=====================================  ====================  ==============================
target                                 limit                 grade (release 1.2)
=====================================  ====================  ==============================
clock ``clk`` at ss_100C_1v60          8.33 ns               setup slack +0.235 ns
hold at ff_n40C_1v95                   0 ns                  +0.077 ns
shift mode, both clocks                40 ns                 setup slack +2.573 ns
power on the workload at tt (goal)     162.9 mW              170.78 mW (140,357 nJ), missed,
                                                             pending (estimate)
``clk`` skew at ss (goal)              0.30 ns               0.339 ns, missed; tt 0.222,
                                                             ff 0.125
SRAM clock pins from the flops'        0.30 ns (goal)        -0.080 to +0.209 ns at ss,
mean                                                         -0.061 to +0.132 tt, -0.043 to
                                                             +0.071 ff (estimates)
clock pin slew at tt                   150 ps (aim 135)      125 ps, none over the aim
port registers from the mean at ss     sign-off's window     +0.128 ns worst
utilization at the end                 66%                   64.2% (54.4% at the start)
static IR drop (SRAMs at 5 mW)         3% per rail           0.21% (estimate)
DRC, LVS, antennas, router             clean                 0, clean, 0, 0
slew at every pin                      0.75 ns               0.764 ns on one net, failed
synthesized cells                      about 55,000, at      61,975
                                       most 1.5 times
=====================================  ====================  ==============================

The grade's utilization after each stage (``scripts/utilization.py``) was
54.4, 61.3, 63.4, 64.2, 64.2 and 64.2% for the floorplan, placement, tree,
route, antenna and final stages. The routed clock balance resized 13 clock
cells in four rounds, which narrowed the derated spread of the ``clk`` pins at
ss from 5.994 to 6.432 ns down to 6.051 to 6.356 ns before their nets were
routed again; the clock report measured 0.339 ns afterwards.

The grade's worst paths
-----------------------

From the ``fse_fast`` record run's ``timing/MODE/CORNER`` reports, summed by
``scripts/path_summary.py``.

Setup in ``func`` at ss (8.33 ns):

======  ===============================================================  ==================================================
slack   path                                                             what limits it
======  ===============================================================  ==================================================
+0.235  ``m_pix_tready`` to ``u_stream_out.m_map_tdata[7]``              the input's 3.6 ns budget, then 17 cells (6 repair
                                                                         buffers) of enable fan-out into the multiplexers
+0.243  ``m_pix_tready`` to ``u_stream_out.m_pix_tdata[11]``             the same, 16 cells
+0.256  ``u_smooth`` lane 1 ``range_weight[14]`` to ``weight[26]``       a full adder of 1.20 ns and 4 repair buffers,
                                                                         launched 0.79 ns after capture
+0.260  ``m_pix_tready`` to ``u_stream_out.m_pix_tdata[25]``             as the first
+0.260  ``m_pix_tready`` to ``u_stream_out.m_map_tdata[5]``              as the first, 9 repair buffers
======  ===============================================================  ==================================================

Setup in ``shift`` at ss: the five worst are crossings from
``u_ring.cmd_payload[157]`` to the control's ``queue_set`` registers, +2.573
to +2.598 ns against the 8.33 ns crossing bound (5.3 ns over 12 cells).

Hold at ff: the five worst, +0.077 to +0.113 ns, are single register-to-register
stages from the smoothing filter's queue and skid registers into the stream
ports' registers (0.20 to 0.23 ns of data), captured 0.22 to 0.24 ns after
launch.

Own checks
----------

After the three sign-off runs the command ran every own check with ``make
-k``. All passed but one: the model checks, the reset checks on the RTL, the
synthesized and the placed netlists, the scan flush (nine chains shift
exactly their length), the baseline's and the grade's floorplan checks, the
flow checks, the baseline's equivalence proofs, the grade's two proofs
(``make fast-equiv`` and ``make fast-equiv-layout``: equivalent), the three
hand-offs (every view present and consistent), the banned-cell counts of the
ECO and the grade (none of 71,201 and 80,654 cells), the grade's utilization
bound, and the baseline's and the ECO's clock reports. ``make
fast-clock-report`` failed on the grade's skew (0.339 ns against 0.30 ns at
ss), so ``make signoff`` stopped before its last step, the frozen cell count
(``FREEZE=1 make cells``), which therefore did not run, and ``make release``
ended with an error after 121 min 32 s (539 min of CPU).

Clock reports
-------------

Arrivals of ``clk`` at its 13,117 registers from the clock edge, without
derates, from the grade's clock report in this run (min / mean / max, ns):

======  =========================  ========  ===================  =============
corner  registers                  skew      SRAM pins from the   largest clock
                                             mean                 pin slew
======  =========================  ========  ===================  =============
ss      5.767 / 5.897 / 6.106      0.339 ns  -0.080 to +0.209 ns  211 ps
tt      3.170 / 3.259 / 3.391      0.222 ns  -0.061 to +0.132 ns  125 ps
ff      2.089 / 2.145 / 2.215      0.125 ns  -0.043 to +0.071 ns  88 ps
======  =========================  ========  ===================  =============

The slew limit of 150 ps is judged at tt, where no pin is over it or over
the 135 ps aim. ``ring_clk`` arrives at its 381 registers at 3.968 ns (ss),
2.226 ns (tt) and 1.466 ns (ff) on average, with 0.053 ns of skew at ss. The
baseline's and the ECO database's reports are release 1.1's.

Not run, and open
-----------------

- The grade does not sign off: one net 14 ps over the slew limit, and the
  power goal (170.78 against 162.9 mW, in ``signoff/pending``).
- The grade's ``clk`` skew at ss is 0.339 ns against its 0.30 ns goal, so
  ``make fast-clock-report`` fails (listed in ``signoff/pending`` as the
  project's own row). Release 1.1's grade met it by 1 ps.
- The tree designed by hand (spine, gate copies by band, bounded leaves) was
  built and measured but not taken: routed skew 0.5 to 0.6 ns, and 0.4 mW
  saved. The grade keeps the tree builder's tree, with padding chains, and the
  issue's aim of a tree of one make-up at 0.27 ns is not met.
- Post-route downsizing with the held inputs freed (P4) was not built, since
  the tree stage's trial recovered 0.1 mW; a workload-driven power test and
  synthesis-inferred clock gating were not tried (``runs/fast-power.rst``).
- As in release 1.1: the ``rtl`` check leaves some compare points to random
  simulation, three mutants survive within the bars, the hand-off models leave
  out the exceptions that the SDC copies carry, and SRAM figures are
  estimates.
