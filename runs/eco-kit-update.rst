Late kit ECO
============

This run took the late kit update into the frozen layout of
``runs/signoff-full3.rst`` by ECO. ``make kit eco eco-synth`` at commit
4ad0518 derived the updated kit, ran ``eco/eco.tcl`` and the flow's antenna
and final stages on ``build/layout/final.odb``, and synthesized the frozen
RTL without the banned cells as the equivalence reference.
``signoff run signoff/fse_eco.toml -j 8`` then judged a copy of the result on
the updated kit against the frozen layout. Every check passed but
``record``, because ``runs/signoff.csv`` had no row for the ECO yet, so the
same copy was judged again with ``--record``, which wrote the rows committed
with this record.

Kit
---

``eco/derive_kit.py`` removed 21 cells from each corner's Liberty (the xor3,
xnor3 and mux4 families and the drive-1 nand4, nor4, and4 and or4 with their
b and bb forms), and raised the wire capacitance by 10% on met1 to met3 and
6% on met4 and met5, in the technology LEF and in the coupling and fringe
columns of all three corners' extraction rules (730 table rows each).

ECO
---

The frozen layout held 193 banned four-input gates and five ``xnor3_1``. Each
four-input gate became its drive-2 twin, which has the same pins, and each
``xnor3`` became an ``xor2_1`` and an ``xnor2_1`` on its place. These cells
were legalized with every other cell locked (the largest move 120 um), their
nets routed again, and the timed rounds repaired the rest on the updated
rules::

    RCX-0910 Routed: setup slack -0.658, total -3.241, hold slack 0.168, pins at or over limits 75.
    RSZ-0039 Resized 61 instances.    RSZ-0038 Inserted 118 buffers in 110 nets.
    RSZ-0032 Inserted 161 hold buffers.
    RCX-0911 Round 3 kept: setup slack 0.198, total 0.000, hold slack 0.177, pins at or over limits 0.

The path behind the -0.658 ns before repair was not recorded in this run. A
later rerun of the same ECO recorded it, with what repaired it, in
``runs/eco-paths.rst``. The open
antenna check then found no pin over the rules, so the antenna stage changed
nothing.

Two earlier ECO runs of the same day failed sign-off items that this one
passes:

- The first, without a capacitance margin in the repair, left
  ``u_focus.u_luma1.u_macro/dout1[21]`` at 28.76 fF against the SRAM's
  27.56 fF. The repair now keeps 10% of each load limit.
- The second left ``scan_out_gate_4/B`` at 0.750002 ns against the 0.75 ns
  slew limit, on a 380 um ``scan_mode`` net driven by a ``buf_2``. Case
  analysis holds that net still, so the router's timer gives it no slew and
  the repairs never see it. The ECO now gives drive 4 to the small buffers
  that drive scan control nets over 250 um (one here). Its size check also
  could not map the frozen netlist's 12 banned cell types, so the ECO's
  sign-off now reads the banned-free reference of ``make eco-synth``.

Sign-off
--------

=============================  ===============  ===============  ===============
figure                         frozen           ECO              limit
                               (signoff-full3)  (this run)
=============================  ===============  ===============  ===============
kit                            installed        updated
banned instances               218              0                0
setup slack, func, ss          +0.747 ns        +0.321 ns        0
hold slack, worst (ff)         +0.162 ns        +0.170 ns        0
port skew                      0.214 ns         0.244 ns         0.5 ns
frozen cells moved or removed  --               271 (0.37%)      3,650 (5%)
cells added, resized           --               312, 240         --
static IR drop                 0.19%            0.19%            3%
DRC, LVS, antennas             clean            clean            clean
verdict                        SIGNOFF PASS     SIGNOFF PASS     PASS
=============================  ===============  ===============  ===============

The recorded run printed::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 2313 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fse_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` held the ports, pins, pin order and outline to the frozen layout.
It counted 312 cells added, 5 removed, 240 resized and 266 moved, and 2,698
nets routed again. The goal of at most 3,650 frozen cells moved or removed (5%
of 73,001) passed at 271. The equivalence check proved the ECO's netlist
against the reference of ``make eco-synth``, and ``rtl`` against the frozen
RTL. The ECO costs 0.43 ns of setup at ss against the frozen layout, and power
rose from 163.4 to 164.7 mW (estimate).

Not checked
-----------

``make eco-handoff`` wrote the ECO layout's views on the updated kit, and
their check passed, after this sign-off and on the same layout. The ECO's
own clock report was not run here, and ``runs/eco-paths.rst`` gives it for
the same layout on the updated kit. Power, IR drop and the SRAM paths rest on the
SRAM's typical-only view and are estimates.
