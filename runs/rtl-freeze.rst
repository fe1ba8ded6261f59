RTL freeze
==========

The RTL is frozen at commit d1a5079. From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

=====================================  ===========================================
figure                                 value
=====================================  ===========================================
synthesized cells                      54,528 and 14 SRAMs (``make synth``)
flops                                  13,498
banned instances                       218, 0.40% of the cells (limit 2%)
cell area after the scan swap          702,037 um2, taps included
placeable core at 55%                  1.319 mm2 (the core less macros, halos and
                                       corridors)
outline                                1197.84 x 3593.12 um, 3:1, 4.304 mm2 die,
                                       core 1167.48 x 3582.24 um
starting utilization                   54.9%
=====================================  ===========================================

An earlier version of this table gave 53,383 cells, 12,739 flops and 236
banned instances, which are not the counts of the frozen netlist. ``make
cells`` on the netlist that the frozen RTL synthesizes to gives the figures
above, and every sign-off run gives the same 54,528 cells (``synth_cells``).
The cell area and the outline were measured on that netlist and stand.

The plan first estimated 90,000 cells. With two lanes, the largest value of
the sizing parameter, the units came out smaller than its estimates (the
smoothing filter 23,000 cells against 30,000, the focus unit 6,300 against
18,000), and no logic was added to reach a size. The planned size is
therefore 55,000 cells, and the limits' cell ceiling is 110,000. The die
follows from the SRAM columns more than from the cells: at 55% the central
channel is 207.9 um wide, against the first plan's 280 um. The limits hold
the frozen outline as a goal on the die area (4,303,900 to 4,304,000 um2).

The last RTL change before the freeze registered the smoothing range lookup
apart from its product, because placement at ss put the two in one stage
1.0 ns past the clock (``u_smooth.range_table[16]`` to
``g_lane[1].u_lane.weight[138]``).

``LANES = 1`` is not implemented in the RTL. Every unit takes the parameter,
but the datapaths are written for two lanes, and only two lanes are built and
verified.

Changes after the freeze
------------------------

``fse_top`` now stops elaboration with an error for any ``LANES`` but 2,
because the parameter elaborated at 1 without a word although nothing is
built or verified there. The synthesis of the changed RTL gave a netlist and
an equivalence reference byte for byte equal to the frozen ones, and the
equivalence check proved the frozen netlist against the changed RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

With ``LANES = 1`` synthesis, the simulator and Yosys stop at elaboration,
the first two with the message ``fse_top: LANES = 1 is not supported, only
LANES = 2 is built and verified``. Verilator reports the same message as the
warning USERFATAL, which stops it unless warnings are made non-fatal.
