Third whole sign-off, by make signoff from a clean checkout
===========================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
ecb08ba, with an empty ``build/``. It synthesized the frozen RTL, ran every
layout stage to the final views and the GDS, ran
``signoff run signoff/fse.toml -j 8 --record``, and then the project's own
checks. It took 45 minutes, 38 of them in the sign-off command, and ended
with exit status 0 and ``SIGNOFF PASS``::

    PASS  antenna      1 of 1 items passed, 212 s
    PASS  electrical   19 of 19 items passed, 267 s
    PASS  slack        48 of 48 items passed, 276 s
    PASS  clocks       16 of 16 items passed, 678 s
    PASS  ir           2 of 2 items passed, 980 s
    PASS  lvs          10 of 10 items passed, 1405 s
    PASS  drc          3 of 3 items passed, 2254 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge,
because the configuration freezes nothing, lists no rebuilt view, has one
level and plants no fault of its own. ``record`` wrote ``runs/signoff.csv``
from this run, which is committed with this record. The ``lock`` check
compared the project's copy of the limits with the locked one and passed.

.. image:: signoff-full3.png
   :height: 300px
   :alt: the routed layout of this run, north up

Figures
-------

=============================  ===============  ===============  ===============
figure                         signoff-full2    this run         limit
=============================  ===============  ===============  ===============
setup slack, func, ss          +0.525 ns        +0.747 ns        0
setup slack, shift, ss         +2.253 ns        +3.154 ns        0
hold slack, worst (ff)         +0.165 ns        +0.162 ns        0
clk latency at ss              5.55 ns          6.12 ns          --
clock skew (sign-off)          0.838 ns         0.367 ns         --
port skew                      0.630 ns         0.214 ns         0.5 ns
clock slew at tt               --               115 ps           150 ps
antenna nets over              7                0                0
pins over the slew limit       6                0                0
power (workload, tt)           163.6 mW         163.4 mW         --
static IR drop                 0.19%            0.19%            3%
DRC, LVS                       clean            clean            clean
checks failed                  3                0                0
=============================  ===============  ===============  ===============

Power and IR drop count each SRAM at its typical-only view (96.1 mW for the
fourteen together), and the SRAM read paths rest on the same view, so those
figures are estimates. Of the 163.4 mW, 18.4 mW is in the clock network.

The layout is the same as t5 of ``runs/trunk-antennas.rst``, to the slack:
the flow repeats exactly at its pinned thread counts. Routed setup slack in
the flow was +0.779 ns at ss and hold +0.171 ns at ff, the router left no
violation, and the antenna stage buffered the one SRAM pin
(``u_resample.u_src2.u_macro/din0[31]``) that the open check listed.

Own checks
----------

After the command, ``make signoff`` ran the project's own checks, and each
passed::

    PASS tests/cases matches the model (7 cases)
    reset-x: PASS, 24 control outputs known at every sample
    scan-sim: PASS, 9 chains shift exactly their length (flops 0: 1640, 1: 1640, 2: 1640, 3: 1640, 4: 1640, 5: 1640, 6: 1640, 7: 1637, 8: 381)
    check: placed utilization 60.6%
    13 of 13 checks passed
    clock_report: every bound met at slow, fast, typical
    handoff: every view present and consistent
    banned share 0.40% of 54528 cells (limit 2.00%)

The four-state reset check ran on the RTL, the synthesized and the placed
netlist, and the scan shift simulation on the placed netlist. The clock
report gave, without derates:

=======  ===========================  ========  =========================
corner   clk flops min / mean / max   skew      SRAM pins from the mean
=======  ===========================  ========  =========================
ss       5.910 / 6.008 / 6.183 ns     0.273 ns  -0.090 to +0.146 ns
ff       2.138 / 2.192 / 2.243 ns     0.105 ns  -0.029 to +0.042 ns
tt       3.239 / 3.324 / 3.416 ns     0.177 ns  -0.048 to +0.071 ns
=======  ===========================  ========  =========================

Not checked
-----------

The late kit's ECO is not part of this run, because it has not been written
(``eco_kit_update`` in ``signoff/pending``), so the design is signed off on
the kit as installed only. ``LANES = 1`` is not built or verified.
