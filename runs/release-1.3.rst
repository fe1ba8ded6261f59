Release 1.3
===========

Release 1.3 closes the 120 MHz grade's slew and skew misses of release 1.2
(``runs/release-1.2.rst``). The release 1.2 run found a net 14 ps over the
slew limit at sign-off that the flow had repaired to 0.60 ns, and timing the
layout again showed why: the layout tool's own extraction reads long wires
faster than OpenROAD's, the extractor that sign-off runs, by 0.24 ns on the
grade's longest gated clock branch (``runs/fast-power.rst``, section
"Sign-off's extraction"). Release 1.3 therefore

- measures every build's clock tree on OpenROAD's extraction (``make
  clock-report``, ``eco-clock-report``, ``fast-clock-report``), so that the
  skew goals are judged on the parasitics that sign-off times;
- repairs the grade's routed slew on that extraction, every net over 0.60 ns
  and not only those that held inputs hide, ahead of the clock balance;
- balances the grade's routed clock tree on that extraction in passes that
  route the changed nets and extract again (trials b3 to b9 of
  ``runs/fast-power.rst``).

The baseline and the ECO database stay byte for byte as released. All three
builds were made from commit 58d9f99 and judged in one run: ``make release``
as one command in a fresh clone of 58d9f99 whose ``build/`` was a link to an
empty folder, on 2026-12-24, with signoff 1.6d and the tool versions of
``tools/README.rst``. In order, it:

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
   other, then every own check, then the frozen cell count.

The record runs ended with ``SIGNOFF PARTIAL`` as ``--only`` asks (10, 11
and 9 groups passed; the grade's ``goals`` open on power) and rewrote the
grade's rows of ``runs/signoff.csv``. The release runs ended with::

    SIGNOFF PASS fse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fse_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL fse_fast (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The grade failed one check, ``goals``: its workload power is 170.6 mW
against the goal of 162.9 mW. That item stands in ``signoff/pending``, which
the release bars do not honour; without them the run would end
``SIGNOFF OPEN``. Every other check of the grade passed, ``electrical`` (the
slew miss of release 1.2 is gone), ``slack``, ``clocks``, ``crossings``,
``antenna``, ``drc``, ``lvs``, ``ir``, ``equiv``, ``rtl`` and ``record``
among them. The check lines of the three runs are in
``release-1.3-signoff.txt``. Since no earlier grade meets the power goal
either (release 1.1: 172.90 mW), the grade's layout is now this run's, the
one with the lowest power that passes every other check; ``make fast`` at
58d9f99 rebuilds it.

Power
-----

The grade draws 170.60 mW on the workload at tt (140,206 nJ over
821,846 ns), against 170.78 mW (140,357 nJ) in release 1.2, 172.90 mW
(142,096 nJ) in release 1.1 and the goal of 162.9 mW. The goal stands in
``signoff/pending``, where the release bars do not honour it. By part, from
the record runs' power checks (``scripts/power_breakdown.py`` on each
level's record run; its full output is ``release-1.3-power.txt``):

================================  ============  ============  ============  ==============  ==============
part, mW (nJ)                     baseline      ECO database  grade         grade against   grade against
                                                                            release 1.2     release 1.1
================================  ============  ============  ============  ==============  ==============
SRAMs, fixed allowance            70.00         70.00         70.00         0               0
SRAMs, Liberty power              26.11         26.11         28.42         0               0
registers                         36.24         36.35         34.88         0               -4.56
clock tree and gates              16.50         16.96         21.34         -0.18           +1.75
timing repair buffers             6.72          7.14          8.44          -0.01           +0.14
the units' logic                  4.61          4.72          5.73          0               +0.57
slew and load repair buffers      0.80          0.85          1.39          0               +0.07
other cells                       0.69          0.73          0.40          0               -0.27
total                             161.66        162.87        170.60        -0.18           -2.30
                                  (144,638)     (145,721)     (140,206)     (-151)          (-1,890)
================================  ============  ============  ============  ==============  ==============

The baseline's and the ECO database's figures equal release 1.2's, as their
layouts do. The grade's clock tree lost 0.18 mW: the balance resized 106
clock cells, most of them a size down at the early end, and added 14
``clkbuf_2`` delay cells. What limits the figure is as in release 1.2: the
registers and the SRAMs' Liberty power hold 63.3 mW beside the 70 mW
allowance and are set by the netlist and the workload, and the leaves of the
clock tree and their nets take about 12.5 mW that the 13,145 clock pins set.

The grade's figures
-------------------

From this run's reports.

=====================================  ====================  ==============================
target                                 limit                 grade (release 1.3)
=====================================  ====================  ==============================
clock ``clk`` at ss_100C_1v60          8.33 ns               setup slack +0.254 ns
hold at ff_n40C_1v95                   0 ns                  +0.036 ns
shift mode, both clocks                40 ns                 setup slack +2.574 ns
power on the workload at tt (goal)     162.9 mW              170.60 mW (140,206 nJ), missed,
                                                             pending (estimate)
``clk`` skew at ss (goal)              0.30 ns               0.290 ns, met; tt 0.191, ff
                                                             0.117
SRAM clock pins from the flops'        0.30 ns (goal)        -0.078 to +0.163 ns at ss,
                                                             -0.058 to +0.118 tt, -0.037 to
                                                             +0.065 ff (estimates)
mean
clock pin slew at tt                   150 ps (aim 135)      138 ps, 46 pins over the aim
utilization at the end                 66%                   64.2% (54.4% at the start)
static IR drop (SRAMs at 5 mW)         3% per rail           0.21% (estimate)
DRC, LVS, antennas, router             clean                 0, clean, 0, 0
slew at every pin                      0.75 ns               met
synthesized cells                      about 55,000, at      61,975
                                       most 1.5 times
=====================================  ====================  ==============================

The routed slew repair resized the drivers of 61 nets over 0.60 ns at ss on
OpenROAD's extraction; some grown drivers found no room among locked cells,
so every cell was legalized and 4 more moved. The routed clock balance then
ran four passes: the derated spread of the ``clk`` pins at ss went from
0.584 ns to 0.417, 0.492 and 0.310 ns at the start of passes 2, 3 and 4 (a
delay cell of pass 2 came out 0.19 ns later once routed, and pass 3 mended
it); pass 4 kept the spread and was taken back. The layout equals trial b9's
(the same ``6_antenna.def`` sum).

The grade's worst paths
-----------------------

From the ``fse_fast`` record run's ``timing/MODE/CORNER`` reports, summed by
``scripts/path_summary.py``. Clock times carry the SDC's 5% derates, late on
the launching clock and early on the capturing one at setup, and the reverse at
hold.

Setup in ``func`` at ss (8.33 ns):

======  ===============================================================  ==================================================
slack   path                                                             what limits it
======  ===============================================================  ==================================================
+0.254  ``u_ctrl.pass_x_step[2]`` to ``u_resample.u_window.odd_column``  19 cells with a full adder of 1.01 ns, launch clock
                                                                         0.60 ns after the capture clock with the derates
                                                                         (the balance held the control's leaves back)
+0.265  ``m_pix_tready`` to ``u_stream_out.m_pix_tdata[9]``              the input's 3.6 ns budget, then 15 cells (6 repair
                                                                         buffers) of enable fan-out into the multiplexers
+0.267  ``m_pix_tready`` to ``u_stream_out.m_pix_tdata[15]``             as the second
+0.280  ``u_ctrl.pass_start`` to ``u_resample.row_fraction[11]``         19 cells, 11 repair buffers and a hold delay cell
                                                                         of 1.29 ns, launch clock 0.48 ns after capture
+0.297  ``m_pix_tready`` to ``u_stream_out.m_pix_tdata[11]``             as the second
======  ===============================================================  ==================================================

Setup in ``shift`` at ss: the five worst are crossings from
``u_ring.cmd_payload[157]`` to the control's ``queue_set`` registers, +2.574
to +2.599 ns against the 8.33 ns crossing bound (5.3 ns over 12 cells).

Hold at ff (the same paths in both modes):

======  ===============================================================  ==================================================
slack   path                                                             what limits it
======  ===============================================================  ==================================================
+0.036  ``u_smooth.u_queue.out_data[5]`` to                              one stage of 0.20 ns, captured 0.28 ns after launch
        ``u_stream_out.u_skid.out_data[62]``
+0.045  ``u_smooth.u_skid.spare_data[11]`` to                            one stage of 0.22 ns, captured 0.29 ns after launch
        ``u_stream_in.u_map_port.entries[1][6]``                         (a leaf the balance held back)
+0.050  ``s_map_tdata[36]`` to ``u_stream_in.u_map_port.beat_data[36]``  the input's hold budget, 7 cells
+0.051  ``u_smooth.u_skid.out_data[19]`` to                              one stage of 0.20 ns, captured 0.26 ns after launch
        ``u_stream_in.u_map_port.entries[0][30]``
+0.054  ``u_smooth.u_skid.spare_data[0]`` to                             one stage of 0.22 ns, captured 0.29 ns after launch
        ``u_stream_in.u_map_port.entries[0][59]``
======  ===============================================================  ==================================================

The balance judges only the clock pins' spread at ss; it does not time hold.
Holding back the input port's and the control's leaves took the worst hold
slack from +0.077 ns (release 1.2) to +0.036 ns, on top of the 0.05 ns hold
uncertainty of the SDC.

Own checks
----------

After the three sign-off runs the command ran every own check with ``make
-k``, then the frozen cell count. All passed: the model checks, the reset
checks on the RTL, the synthesized and the placed netlists, the scan flush
(nine chains shift exactly their length), the baseline's and the grade's
floorplan checks, the flow checks (no finding), the baseline's equivalence
proofs, the grade's two proofs (``make fast-equiv`` and ``make
fast-equiv-layout``: equivalent), the three hand-offs, the banned-cell counts
of the ECO and the grade, the grade's utilization bound (54.4, 61.3, 63.4,
64.2, 64.2 and 64.2% after the floorplan, placement, tree, route, antenna
and final stages), the three clock reports and the frozen cell count (218
banned cells, 0.40% of 54,528). The baseline's clock report passed with its
SRAM clock pins at ss over the 0.5 ns bound shown as ``LISTED`` against the
pending row ``baseline_sram_clock_offset``; the ECO's and the grade's met
every bound. ``make release`` ended with an error after 106 min 47 s,
because the grade's sign-off failed on the power goal.

Clock reports
-------------

Arrivals from the clock edge, without derates, on OpenROAD's extraction of
each build's final DEF, from this run's clock reports (min / mean / max,
ns):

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
grade   ss      6.029 / 6.161 / 6.319      0.290     -0.078 to +0.163     +0.156   219
grade   tt      3.341 / 3.416 / 3.532      0.191     -0.058 to +0.118     +0.092   138
grade   ff      2.195 / 2.243 / 2.311      0.117     -0.037 to +0.065     +0.068   104
======  ======  =========================  ========  ===================  =======  =============

"port regs" is the port register furthest from the mean. The clock pin slew
limit of 150 ps is judged at tt; the baseline's and the ECO's clock pins
(SRAM pins among them) reach 165 and 177 ps there, and those two builds'
clock reports carry no slew bound, as in release 1.2, so only the grade is
held to it; sign-off's ``clocks`` check, which judges the clock pin slew at
tt by its own measure, passed all three. ``ring_clk`` arrives at its 381
registers at 4.061 ns (ss), 2.284 ns (tt) and 1.503 ns (ff) on average in the
grade, with 0.059 ns of skew at ss. The baseline's and the ECO database's
figures differ from release 1.2's record only by the extraction: the
layouts are the same.

Not run, and open
-----------------

- The grade misses the power goal: 170.60 mW (140,206 nJ) against 162.9 mW,
  in ``signoff/pending`` with what limits it, so ``fse_fast`` fails the
  release bars on ``goals`` alone.
- On sign-off's extraction the frozen baseline's smoothing-filter SRAM clock
  pins lie up to +0.586 ns from the flops' mean at ss, over their 0.5 ns
  bound (listed miss, ``signoff/pending``). The layout stays as released.
- The grade keeps the tree builder's tree, whose free branches are padded
  with chains of fanout-one buffers (ten on the control's), balanced
  after routing; a tree of one make-up was tried and not taken
  (``runs/fast-power.rst``), and the 0.27 ns aim of the tree is not met
  (0.290 ns). 46 clock pins are over the 135 ps slew aim at tt.
- The balance does not time hold; the grade's worst hold slack fell from
  +0.077 to +0.036 ns at ff on paths into the leaves it held back.
- The route stage's own repairs still time the layout tool's extraction,
  which reads long wires faster than sign-off's; only the routed slew repair,
  the clock balance and the clock reports time OpenROAD's.
- Post-route downsizing with the held inputs freed (P4), a workload-driven
  power test and synthesis-inferred clock gating were not built or tried.
- As in release 1.2: the ``rtl`` check leaves some compare points to random
  simulation, three mutants survive within the bars, the hand-off models
  leave out the exceptions that the SDC copies carry, and SRAM figures are
  estimates.
