Sign-off of the 120 MHz grade
=============================

f10 is ``make fast`` at commit 1de29a6, followed by ``signoff run
signoff/fse_fast.toml -j 8 --record`` on its layout, which took 38 minutes
and ended with::

    SIGNOFF PASS fse_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote the grade's row of ``runs/signoff.csv``, so ``record`` had
nothing to compare. The layout is the routed layout of f1 and f7, with the
slew repair of the antenna stage, and ``make fast-clock-report``,
``make fast-utilization`` and ``make fast-handoff`` passed on it.

.. image:: fast-f10.png
   :height: 300px
   :alt: the routed grade, north up

``fast-f10-die.png`` is the routed die at 2 um a pixel, and
``fast-f10-units.png`` the placement coloured by unit.

f7: the first whole run
-----------------------

The same layout without the slew repair (commit 73a345a) passed every group
but four::

    fail slew/func/ss_100C_1v60: 6 pins over; worst rebuffer20796/A 1.846 ns (at most 0.75), scan_out_gate_1/B 1.846 ns (at most 0.75)
    fail period/clk: the workload test=workload runs clk at 9.09 ns, and the mode func signs it off at 8.33 ns; pass the bench that period in power.workload
    error run: runs/signoff.csv has no row for fse_fast: run once with --record, and commit it

and ``ir``, which needs the workload's power. The slow nets were the
``scan_mode`` net to the scan output gates. The clock tree stage's repairs
had rebuffered it with a chain of four ``inv_1`` from row 2 to the north
end. Both modes hold
``scan_mode`` by case analysis, so the repairs saw no slew on it, while
sign-off checks slew whatever the net carries. The fix that kept the net from
the repairs (f8) also changed the clock tree's routed skew from 0.299 to
0.406 ns (``runs/fast-clock.rst``), so it was taken back. The antenna stage
of the grade now times the routed layout with the functional mode's held
inputs freed, and resizes the driver of each net whose slew they had hidden
and that is over 0.60 ns at ss (80% of the limit, the route stage's own
margin). In f10 it resized five drivers, the four ``inv_1`` among them (1.786
to 0.462 ns on the worst net), with every other cell locked. f9 had resized
every net over 0.60 ns, 19 of them, and one clock pin then moved by 2 ps,
which took the skew at ss to 0.300 ns, over the grade's goal by a rounding.
The workload now runs at 8.33 ns for power (``[power] workload`` of
``signoff/fse_fast.toml``).

Figures
-------

=====================================  =====================  ====================
figure                                 limit or goal          f10
=====================================  =====================  ====================
setup slack, func, ss (8.33 ns)        0                      +0.113 ns
setup slack, shift, ss (40 ns)         0                      +2.774 ns
hold slack, both modes, ff             0                      +0.153 ns
longest set_max_delay                  8.33 ns                8.33 ns
``clk`` skew at ss, all flops          0.30 ns (goal)         0.299 ns
SRAM clock pins from the flops' mean   0.30 ns (goal), every  -0.072 to +0.112 ns
                                       corner                 at ss (estimate)
clock slew at the flops, tt            150 ps                 123 ps
port registers from the mean, ss       500 ps                 201 ps
static IR drop (SRAMs at 5 mW)         3%                     0.20% (estimate)
power on the workload, tt (estimate)   --                     172.9 mW
throughput on the workload             1950 pixels/kcycle     2000
utilization, start / final             66% at the end         54.9% / 64.8%
die                                    4,303,900 to           4,303,983 um2
                                       4,304,000 um2
placed standard cells                  --                     75,754
DRC, LVS, antennas, router             0                      0, clean, 0, 0
=====================================  =====================  ====================

The utilization after each stage (``make fast-utilization``) was 54.9% after
the floorplan, 61.8% after placement, 63.6% after the tree and 64.8% after
routing, the antenna stage and the final views.

Worst paths at ss
-----------------

In ``func``, from ``timing/func/ss_100C_1v60/setup.rpt``:

=======  ===============================================  ================================================
slack    path                                             what limits it
=======  ===============================================  ================================================
+0.113   ``m_pix_tready`` to ``m_pix_tdata[28]``'s        the 3.6 ns input budget, then 16 cells of
         register enable                                  the enable fan-out to the output registers
+0.120   a smoothing lane's range index to its range      logic, with one ``or3_2`` stage of 1.42 ns,
         weight (lane 0, bit 63)                          and the launch 0.49 ns after the capture clock
+0.136   ``m_pix_tready`` to three more composite         as the first
         registers (bits 27, 22 and 30)
=======  ===============================================  ================================================

In ``shift`` every one of the five worst paths is a crossing from
``u_ring.cmd_payload[157]`` to a queued parameter register of the control
(+2.774 ns against the 8.33 ns bound, 4.98 ns of data). The five worst hold
paths at ff (+0.153 to +0.165 ns) are single flop-to-flop stages from the
blend and the smoothing lanes to their next registers, with no repair buffer.

The 110 MHz baseline
--------------------

The grade's changes to the shared scripts (the constraint files' period
setting, the hooks of the configuration and the antenna stage, the hand-off's
shift models) left the baseline as it was. ``make release-defs`` rebuilt the
baseline and the ECO and matched release 1.0's final DEFs, and a whole
sign-off of the rebuilt baseline (``signoff run signoff/fse.toml``, 36
minutes) ended with ``SIGNOFF PASS fse: 30 passed``, its record check among
them (setup +0.246 ns, hold +0.168 ns, as in release 1.0). A whole sign-off of the
rebuilt ECO database (``signoff run signoff/fse_eco.toml``, 36 minutes) ended
with ``SIGNOFF PASS fse_eco: 31 passed``, record and frozen among them
(setup +0.265 ns, hold +0.172 ns, 249 frozen cells moved or removed). Neither
run used ``--release``.

Not run
-------

The grade has not been through ``make release``, so ``--release`` has not
judged it, and no run has rebuilt it from a clean checkout. The clock report
and the SRAM figures rest on the SRAM's typical-only view and are estimates.
