Power recovery of the 120 MHz grade
===================================

These runs sought the 10 mW between the grade's 172.90 mW (release 1.1, run
p0 below) and the ECO database's 162.9 mW on the workload at tt. Each trial
that reached a routed layout had a sign-off power run of its own
(``signoff run signoff/fse_fast.toml --only power``, sign-off 1.6d), broken
down by ``scripts/power_breakdown.py``. The full breakdowns are in
``runs/fast-power-breakdowns.txt``, which that script wrote. Power and energy
rest on the SRAM's typical-only view and are estimates.

Each trial was built from a worktree of main at the commit named, with the
change that the table gives, in a build folder of its own. p1 to p4 and g1
ran the layout tool at 5 threads and the others at 8, the flow's own count,
so a trial's placement and tree differ from an 8-thread build of the same
scripts. Slacks are the flow's at the antenna stage (setup at ss, hold at ff).
Skew is ``clk`` at ss and the clock pin slew the largest at tt, both from the
grade's clock report.

The budget
----------

``runs/power-breakdown-1.1.rst`` shows that the registers (39.44 mW) and the
SRAMs' Liberty power (28.42 mW) are set by the netlist and the workload: a
register's clock pin costs the same energy at any clock slew, and an SRAM's
clock edge costs 9.59 pJ whether it is selected or not. Beside the 70 mW
allowance that leaves 25.0 mW of the goal for the clock tree, the repair
buffers and the units' logic, which drew 35.0 mW. Each lever below was set
against that.

=====  ===============================================  ==============  ==========================
lever  change                                           expected        risk
=====  ===============================================  ==============  ==========================
1      clock tree: gate copies by region, no padding,   1 to 3 mW       skew, clock pin slew, hold
       a designed spine (the 61 padding buffers took
       1.0 mW and the 221 branching buffers 5.5 mW;
       the 762 leaves' 13.0 mW stay)
2      placement and repairs priced for slack and       1 to 2 mW of    setup, port paths
       power (``-spend_slack``, a power test)           repair buffers
3      a guide for the focus unit's 5 x 5 sum in row 4  under 0.5 mW    P5: port paths, overflow
4      downsizing after the tree or the route           under 0.5 mW    P4: held nets, antennas
5      enable registers mapped as plain scan flops      3.6 mW          setup, area, proof
       behind multiplexers (the grade's synthesis)
=====  ===============================================  ==============  ==========================

Lever 5 was reckoned from the workload's activity on p0: the 6,022 enable
flops (``sedfxtp``) see 55.7% of the clock's edges, and each edge costs their
clock pin 49.6 fJ against 39.8 fJ for a plain ``sdfxtp``. That gives
6,022 x 0.557 x 9.8 fJ x 120 MHz = 3.95 mW, less about 0.35 mW for the
multiplexers, whose outputs change with the flops' Q on 4% of the cycles.

Trials
------

======  ==================================  ========  =======  =====  ======  ========  =======  ======  =======  ==========
run     change                              setup     hold     skew   slew    power     energy   clock   regs     repair
                                            (ns)      (ns)     (ns)   (ps)    (mW)      (nJ)     tree    (mW)     buffers
                                                                                                 (mW)             (mW)
======  ==================================  ========  =======  =====  ======  ========  =======  ======  =======  ==========
p0      release 1.1 (f10)                   +0.129    +0.150   0.299  172     172.90    142,096  19.55   39.44    8.30
p1      tree builder allowed to copy        -0.025    +0.136   --     --      174.33    143,274  21.29   39.44    8.29
        clock gates (it made none)
p2      a copy of each gate per 462 um      -0.297    +0.145   --     --      174.54    143,446  21.44   39.46    8.14
        band, ahead of the tree builder
p3      ``set_opt_config -spend_slack 1``   +0.268    +0.130   --     --      174.40    143,326  21.14   39.46    8.31
        at placement
p4      enable registers as plain flops     +0.201    +0.119   0.347  --      170.84    140,400  21.53   34.88    8.45
        and multiplexers (``make
        fast-synth``)
d1      designed tree: spine, gate copies   --        --       0.921  809     171.29    140,775  17.96   39.43    8.14
        by band, own leaves
d2      d1 with leaves bounded in span,     +0.110    +0.120   0.606  224     172.85    142,052  19.16   39.44    8.02
        head sizing and delay cells
d3      d2 on the netlist of p4             +0.052    +0.082   0.514  192     169.56    139,353  19.84   34.89    8.33
d4      d2 with its leaves sized on         +0.075    +0.115   0.637  206     --        --       --      --       --
        placement wires
v1      power test (``set_power_test        +0.219    +0.121   --     --      175.44    144,184  21.85   39.39    8.69
        -vectorless``) in every stage
======  ==================================  ========  =======  =====  ======  ========  =======  ======  =======  ==========

The release 1.1 slew is its worst SRAM clock pin (the registers' worst was
133 ps), which the clock report has measured since this job. The tree
builder's own copy option (p1) made no copy, and placing copies ahead of it
(p2) gave a tree of 1,235 buffers with a skew of 0.36 ns on its own estimate
and a routed miss of 0.30 ns. Spending slack on area (p3) and pricing power
in every step (v1) left the repair buffers where they were and drew larger
trees.

The unit guide (g1) was judged at placement, as P5 asks. The sum's 235 cells
were held to the west half of the central channel in row 4, clear of the
output register strip and the control:

===============================  ============  ============
figure at placement              p0            g1
===============================  ============  ============
worst slack at ss                -0.286 ns     -0.941 ns
total negative slack             -5.7 ns       -12.6 ns
routing cells over capacity      7,725         10,004
cells outside the units          16,333        15,559
worst output port path           -0.291 ns     -1.057 ns
                                 (``m_pix``)   (``m_map_tdata[20]``)
===============================  ============  ============

It saved 774 buffers outside the units but cost 0.66 ns of worst slack and
the port paths, so it was not taken further.

Downsizing (s1) was tried at the tree stage on p0's placement: after the
flow's repairs, ``repair_timing -recover_power 100`` with a 0.1 ns setup
margin took the stage's slack from +0.345 to +0.184 ns and lowered the
combinational power by 0.1 mW on placement wires. Post-route downsizing, with
the held inputs freed as P4 asks, was therefore not built.

The designed tree
-----------------

The designed tree (``d1`` to ``d4``) ran the trunk's end into a binary spine
of ``clkbuf_16`` down the central channel, one tap in the middle of each of
eight bands of the core's height, and gave each band a head for each clock
gate with sinks there (the gate itself or a copy of it, with the gate's own
enable and ``scan_mode``) and a buffer for the band's free sinks. Below each
head stood a root buffer, drivers, mid buffers and leaves, each level over
parts of a bounded count and span, and the heads were balanced on placement
wires by the root's size and clock delay cells. It put 1,090 cells below the ``clk`` trunk against
the tree builder's 960, and the branches arrived within 0.15 ns of each
other on placement wires.

It drew 19.16 mW against 19.55 mW (d2), because 12.4 to 13.0 mW of either tree is
its leaves and their nets, which the 13,145 clock pins set. Its scripts
stayed in the trial's worktree. Once routed the
branches lay 0.5 to 0.6 ns apart at ss, and up to 380 pins were over 150 ps
at tt: the leaf and mid nets came out longer than the placement estimate,
and sizing the leaves on placement wires (d4) made it worse. The designed
tree was therefore not taken.

Routed clock balance
--------------------

p4's netlist rebuilt at 8 threads gave the tree builder a routed skew of
0.347 ns at ss, over the 0.30 ns goal, so the grade's antenna stage now
balances the routed tree (``flow/fast/clock_balance.tcl``). It extracts the
routed wires at ss, maps every clock cell of ``clk`` below the trunk with the
clock pins it drives, and sizes the cells one step at a time from the top of
the tree down: a cell over the latest pins a size up, one over the earliest a
size down or, at its smallest size, behind a clock delay cell. A step stands
only where the spread of all clock pins narrows, and none takes a pin's slew
over 0.22 ns at ss. On p4's routed database four rounds took the derated
spread from 5.994 to 6.432 ns down to 6.101 to 6.330 ns, by 21 cells, before
the resized cells' nets were routed again.

In the release run (``runs/release-1.2.rst``) the flow's setting, which keeps
cells above 1,500 pins and stops after four rounds, narrowed the spread to
6.051 to 6.356 ns, and the clock report then measured a skew of 0.339 ns at ss.
Trial b2, the same build with every cell open to sizing and six rounds
(commit 369b5c5 with those two settings), narrowed it to 6.101 to 6.330 ns
with 21 cells, and measured 0.323 ns. Both miss the 0.30 ns goal: the nets
routed again after sizing, and the clock report's extraction, put back about
0.1 ns of what the balance had taken out on the first extraction. A balance
that routes and extracts again after each round was not built for that run.

Sign-off's extraction
---------------------

The release 1.2 run's sign-off found one net 14 ps over the slew limit that
the flow had repaired to 0.60 ns, so its layout was timed again with each
extraction (``laypnr`` and ``sta`` sessions on the release run's
``final.odb``, same Liberty, SDC and derates). laypnr's own extraction and
OpenROAD's, which sign-off runs, used the same rules, yet:

=================================================  ==============  =============
figure at ss, release 1.2 grade                    laypnr's        OpenROAD's
                                                   extraction      (sign-off's)
=================================================  ==============  =============
slew at the load of ``net18589``                   0.681 ns        0.765 ns
``clk`` arrival, control's earliest flop            5.767 ns        5.831 ns
``clk`` arrival, resampler's read register          6.082 ns        6.324 ns
``clk`` skew over all flops (clock report)          0.339 ns        0.518 ns
latest SRAM clock pin from the flops' mean          +0.209 ns       +0.317 ns
=================================================  ==============  =============

OpenROAD's SPEF of the same DEF equals sign-off's net for net (``net18589``:
0.251032 pF in both). The difference gathers on long clock wires: the
resampler's gated branch, whose nets are driven by ``clkbuf_16`` cells at
slews of 0.42 to 0.49 ns, came out 0.24 ns later, the control's short branch
0.06 ns later. Every figure that the flow and the clock reports had given for
skew therefore read low, release 1.1's 0.299 ns among them. The clock report
(``--extract-def``) and the grade's routed slew repair and clock balance now
time OpenROAD's extraction. On it, the release 1.0 baseline, which stays
frozen, has ``clk`` skew 0.762 ns at ss and the smoothing filter's SRAM clock
pins up to +0.586 ns from the flops' mean, over their 0.5 ns bound (tt
+0.335 ns, ff +0.202 ns); the ECO database has 0.606 ns and +0.410 ns, within
it. Sign-off's timing, on the same extraction, passes setup and hold for
both.

Balance in passes
-----------------

The balance became passes: extract with OpenROAD, size and delay the cells,
route the changed nets, and start the next pass from a fresh extraction. A
step also stands where it keeps the spread and draws the sampled pins out of
the windows at its two ends, so that several branches that tie near an end
move one after another; each leaf's earliest and latest clock pin stand for
its pins, which keeps a trial near a second. All trials ran the grade's
antenna stage alone on the release 1.2 run's routed database (its
``6_route.odb``), so they start from the same layout; spreads are the
balance's own, on derated arrivals (about 5% over plain ones), and skews
the clock report's, plain.

======  ==========================================  =================  ===========
trial   change                                      balance, derated   skew, plain
                                                    (first / routed)   (ns)
======  ==========================================  =================  ===========
b3      steps stand that take pins from within      0.590 / --         --
        5 ps of either end; 30 ps window
b4      pins anywhere in a 50 ps window count,      0.590 / 0.304      --
        400 trials a pass, three passes
b5      b4, with delay cells ahead of whole         0.590 / --         --
        branches
b6      b5, with a repeater halfway along the       0.590 / --         --
        long wire of a late branch
b7      b4, five passes, slew repair first          0.584 / 0.343      0.327
        (commit 4a9ad99)
b8      b7; a pass that narrows the sampled spread  0.584 / 0.310      0.290
        by less than 5 ps is taken back, the last
        pass only sizes
b9      b8, with delay cells of earlier passes      0.584 / 0.310      0.290
        stepped along the ladder of delays
        (commit 29f29fc)
======  ==========================================  =================  ===========

b3 took 13 minutes a round for 10 steps, since few pins lie within 5 ps of
an end, and was stopped. b4 reached 0.304 ns after three passes, but its
slew repair, which then ran after the balance, could not legalize 53 grown
drivers among locked cells (``DPL-0033``). b5 and b6 spent their trials on
large branches that the balance mostly refused, and stood at 0.441 and
0.401 ns sampled where b4 stood at 0.373 and 0.365 ns, so they were stopped
and not kept. b7 showed the passes' weakness: a delay cell's new nets have
no wires until they are routed, and routed, a leaf behind one came out up to
0.19 ns later than its estimate (pass 3 began at 0.492 ns after pass 2 had
ended at 0.284 ns sampled). Pass 3 mended that, but pass 4's reroute made a
new late leaf (``clkbuf_leaf_68__0591_``, 6.738 ns) and no pass was left. On
b7's layout sign-off passed slack, electrical, clocks, antenna and power:
setup +0.122 ns, hold +0.002 ns at ff (paths into the delayed leaves of the
input port and the control), 170.53 mW, and the clock report gave 0.327 ns
at ss, 0.192 ns at tt, 0.140 ns at ff, SRAM pins within -0.097 to +0.117 ns
of the mean at ss, and a largest clock pin slew of 138 ps at tt.

b8 and b9 stopped after three passes: pass 4 made ten steps that kept the
spread at 0.310 ns and was taken back, so the layout is that of pass 3's
routing, measured afresh. Their layouts are equal (the same DEF sums), since
the one ladder step of b9 fell in the pass that was taken back. On b8's
layout sign-off passed slack, electrical, clocks, antenna and power: setup
+0.254 ns at ss, hold +0.036 ns at ff, 170.60 mW, and the clock report met
every bound: ``clk`` skew 0.290 ns at ss, 0.191 ns at tt and 0.117 ns at ff,
SRAM pins within -0.078 to +0.163 ns of the mean at ss (-0.058 to +0.118 at
tt, -0.037 to +0.065 at ff), and a largest clock pin slew of 138 ps at tt
(46 pins over the 135 ps aim). The slew repair had resized 61 drivers, of
which some found no room among locked cells, so every cell was legalized and
4 more moved. The balance added 14 ``clkbuf_2`` delay cells and resized
106 clock cells. b9's scripts are the release 1.3 run's.

Not run, and open
-----------------

Post-route downsizing as P4 describes it was not built, because the tree
stage's trial recovered 0.1 mW. A power test driven by the workload's own
port activity (``set_power_test -input_vcd``) was not tried; the vectorless
one (v1) drew 2.5 mW more. Clock gating inferred by synthesis would gate the
enable flops, which load new data on 27% of the cycles against the 56% on
which they are clocked, but the synthesis keeps every register for the
register-by-register proofs, and under that it made no gate. It was built
after release 1.3, with registers kept by name and the synthesis's own copy
of the constraints (``runs/fast-gating.rst``).
