Enable sets of the 120 MHz grade on the workload
=================================================

The grade's synthesis turns each shared enable into a clock gate
(``sky130_fd_sc_hd__sdlclkp_4``, at most ten flops a gate) in place of the
multiplexer in front of each flop. A gate pays only where its flops are held
on enough of the edges that reach it: it costs its own clock pin on every
edge, and its output on every edge on which it opens. This run measures, for
every inferred gate, how often it is clocked and how often it opens on the
sign-off workload, and reckons what each enable set saves at 120 MHz and tt.
The RTL's five unit gates (``u_gate_<unit>``) are counted as the units'
clocks and are not priced.

How the figures were made
-------------------------

The netlist with every set gated comes from the grade's synthesis with an
empty list of ungated registers, and the measurement and the reckoning run on
it with one command::

    make fast-synth FAST_GATING_EXCEPT= FAST_SYNTH_DIR=build/fast-synth-all
    make fast-gating-sets GATING_NETLIST=build/fast-synth-all/fse_top.v GATING_SETS_DIR=build/gating-sets-all

The figures below were first made on a netlist of the same gates and bits
from an earlier synthesis (a shorter list of barred cells), and these two
commands, run at commit 4fb6455 with the list added, gave the same list of
ungated registers and a net saving of 5.15 mW against 5.16 mW.

=================  ===========================================================
item               value
=================  ===========================================================
netlist            the candidate gated netlist, 722 ``sdlclkp_4`` for
                   6,689 bits, taken unchanged
monitor            a generated copy of the netlist in which each clock gate
                   sits in a wrapper that counts the rising edges of CLK,
                   the rising edges at which GATE is 1, and the rising
                   edges of GCLK, and writes them to a counts file at the
                   end of the run
workload           ``tb/fse_tb.sv`` with ``+test=workload +period_ns=8.33``,
                   the sign-off's power workload
simulator          the simulator's Verilator interface, kit cells in their
                   functional form with a unit delay, the SRAM model of the
                   reset and scan checks, registers started at random values
result             ``BENCH PASS``, 98,642 ``clk`` edges and 20,543
                   ``ring_clk`` edges in 821,688 ns, 2,000 pixels per
                   1,000 cycles; 2 min 32 s on one thread
=================  ===========================================================

The run fails if the bench does not build, if the workload does not end in
``BENCH PASS``, or if the counts file lacks a gate or holds a count out of
range. On every gate the edges at which GATE was 1 equal the edges of GCLK.

Rates are shares of the workload's ``clk`` edges, so a set on ``ring_clk``
(25 MHz) is clocked at a rate of 0.208. A set saves::

    bits x E(flop) x f x (clock rate - load rate)
    - E(gate clock) x f x clock rate - E(gate output) x f x load rate

with f = 120 MHz. E(flop) is the scan flop's clock pin, since the flops are
swapped to ``sdfxtp_1`` in layout: its internal energy and the charge of its
pin. E(gate clock) is the same for the gate's CLK pin. E(gate output) is the
gate's internal energy when GCLK rises and falls into its flops' pins. The
flops' pin charge on the edges on which the gate opens stays in the first
term, so the gated net's switching is counted once. The energies come from
the updated kit's typical Liberty, at a clock slew of 0.122 ns (a row of its
tables) and a load of the flops' pins alone:

===========================================  ==================  ============
energy                                       per                 fJ
===========================================  ==================  ============
``sdfxtp_1`` CLK internal (rise and fall)    clock edge          39.8
``sdfxtp_1`` CLK pin, 1.776 fF at 1.8 V      clock edge          5.8
``sdlclkp_4`` CLK internal                   clock edge          27.3
``sdlclkp_4`` CLK pin, 4.278 fF at 1.8 V     clock edge          13.9
``sdlclkp_4`` GCLK internal, 1 to 10 flops   opening             48.8 to 52.0
===========================================  ==================  ============

A set of ten bits therefore pays only while it loads on fewer than 82% of
the edges that reach it, and a set of five on fewer than 67%. These
energies rest on the Liberty alone, so every saving below is an estimate.

Sets by unit
------------

The rates are bit-weighted means over the unit's sets. Power is in mW.

=================  =====  =====  =====  =====  =====  =====  ======  ==========
unit               sets   bits   clock  load   gross  gate   net     not paying
=================  =====  =====  =====  =====  =====  =====  ======  ==========
``u_blend``        78     751    0.401  0.346  0.226  0.321  -0.095  67
``u_ctrl``         28     240    1.000  0.010  1.301  0.141  1.160   0
``u_focus``        110    1,044  0.440  0.161  1.596  0.352  1.244   39
``u_mapupd``       45     413    0.440  0.298  0.321  0.181  0.140   31
``u_resample``     212    1,886  0.842  0.657  1.900  1.741  0.159   189
``u_ring``         33     326    0.208  0.003  0.365  0.035  0.331   0
``u_smooth``       141    1,358  0.130  0.059  0.529  0.142  0.386   62
``u_stream_in``    48     424    1.000  0.246  1.750  0.309  1.440   0
``u_stream_out``   27     247    1.000  0.547  0.612  0.224  0.388   9
all                722    6,689  0.551  0.316  8.600  3.445  5.155   397
=================  =====  =====  =====  =====  =====  =====  ======  ==========

The units' own gates are open on 84.2% (resample), 44.0% (focus and map
update), 40.1% (blend) and 13.0% (smooth) of the ``clk`` edges.

With every gate in place the sets save an estimated 5.16 mW, 67% of the
7.7 mW that the grade must recover. The 397 sets that do not pay lose
1.33 mW between them. Left ungated, the other 325 sets save 6.48 mW, 84% of
the 7.7 mW. Note that 95 sets (893 bits) never load on the workload and
give 2.24 mW of that, which holds only as far as the workload stands for
the engine's use.

Sets left ungated
-----------------

Most sets that do not pay hold pipeline registers that load on nearly
every edge on which their unit's gate is open. Of the 397, 154 load on 99%
or more of their clocked edges (the blending sums and weights, the map
update's data path), 50 on 90% to 99%, and 193 on 82% to 90%, most of them
the resampler's window and column queue, which load on 71,222 of its
83,014 edges. The reckoning writes their registers, 3,690 bits under 162
names, as a Tcl list, which is committed as ``tools/fast_gating_except.tcl``
and read by the grade's synthesis settings. A register is named whole where
none of its bits stays behind a paying gate, and bit by bit otherwise. Names take the form that the
synthesis gives in its register record (``u_blend/luma_sum_3``,
``u_focus/u_energy.window[0]``).

The list was tried in a synthesis of its own, with the synthesis script's
thread count set to 4 in a copy under ``build/gating-sets`` and the
candidate's own constraints. The same run without the list gave the
candidate's 722 gates for 6,689 bits back. With it, every name was found,
and none of the 3,743 bits that the names cover sits behind an inferred
gate: the synthesis made 308 gates for 2,832 bits, and left 231 bits in sets
too small to gate and 180 with a late or untimed enable
(``tools/logs/fast-synth.log``).

That netlist was measured the same way (``GATING_NETLIST`` set to it,
``GATING_SETS_DIR=build/gating-sets/after``), and its workload passed:

=====================  ===========  =========  ============
netlist                gates        bits       net (mW)
=====================  ===========  =========  ============
candidate              722          6,689      5.16
with the list          308          2,832      6.31
=====================  ===========  =========  ============

Every one of the 308 sets pays. The 6.31 mW fall 0.17 mW short of the 6.48
mW reckoned for the paying sets, because 167 bits that the candidate gated
went ungated. All of them are in ``u_ring``, whose gated bits fell from 326
to 159 although none of its registers is on the list. The cause was not
looked into.

What the reckoning leaves out
-----------------------------

* The multiplexers that each gate removes. Release 1.3's reckoning put the
  multiplexers of 6,022 enable flops at about 0.35 mW on the workload, so
  they would add at most some tenths of a mW, and a set near zero may pay
  slightly once they are counted.
* The GATE pin's internal energy and the enable net's switching, and any
  glitches on the enable, which the latch keeps off GCLK but not off the
  enable logic.
* The leaf clock wires below each gate, and all wire capacitance: the
  gated nets, the gates' own clock nets and the flops' clock nets in the
  plain netlist. The tree builder will also balance the gates' outputs,
  which may add buffers.
* The clock tree that drives the gates, whose leaves change when 722
  gates replace 6,689 flop pins.

What was not checked
--------------------

The counts come from a functional, two-state run, so an unknown enable
cannot show (the monitor's count of unknown edges is zero by construction).
The layout was not built on either netlist, so no figure here is a
sign-off power figure, and neither netlist was proved equal to the RTL in
this run.
