Second whole sign-off
=====================

This run judged the layout rebuilt after the first sign-off, with the scan
tree's nets renamed, buffered scan outputs and wider antenna and slew
margins (the flow of commit 9a49e68, 54,528 synthesized cells, die
1197.84 x 3593.12 um). It ran as
``signoff run signoff/fse.toml -j 8 --record`` on a copy of that layout, took
35 minutes, and wrote ``runs/signoff.csv``. It ended in SIGNOFF FAIL with 26
checks passed and three failed::

    PASS  equiv        6 of 6 items passed, 359 s
    PASS  crossings    9 of 9 items passed, 294 s
    PASS  slack        48 of 48 items passed, 416 s
    PASS  gatesim      24 of 24 items passed, 819 s
    PASS  ir           2 of 2 items passed, 963 s
    PASS  rtl          7 of 7 items passed, 1312 s
    PASS  lvs          10 of 10 items passed, 1425 s
    PASS  drc          3 of 3 items passed, 2078 s
    FAIL  antenna      7 nets break an antenna rule: net11463 on met3 at
          u_focus.u_energy2.u_macro/addr0[4] (ratio 2837.60, at most 2773.88) ...
    FAIL  electrical   slew/func/ss_100C_1v60: 6 pins over; worst
          clkbuf_leaf_129_clk/A 0.9997 ns (at most 0.75)
    FAIL  clocks       port_skew/func/ss_100C_1v60/clk: 0.62984 ns (at most 0.5),
          u_stream_in.u_frame_port.tready$_DFF_PN0_/CLK at 6.181, mean 5.551;
          7 of 359 port registers over

==============================  ====================  ====================
figure                          signoff-full1         signoff-full2
==============================  ====================  ====================
setup slack, func, ss           +0.475 ns             +0.525 ns
setup slack, shift, ss          +4.035 ns             +2.253 ns
hold slack, worst corner        +0.147 ns             +0.165 ns
clock latency, clk, ss          5.30 ns               5.55 ns
clock skew                      0.256 ns              0.838 ns
port skew                       0.131 ns              0.630 ns
power (workload, tt)            not run               163.6 mW (estimate)
static IR drop                  not run               0.19%
antenna nets over               19                    7
pins over the slew limit        7                     6
checks failed                   11                    3
==============================  ====================  ====================

The netlist reader's fault is gone, so equivalence, crossings, gate-level
simulation, power and IR drop ran for the first time, and all pass. Power and
IR drop rest on the SRAMs at 5 mW each and on their typical-only view, so both
are estimates.

The clock skew grew from 0.26 to 0.84 ns because the antenna repair now hangs
load gates on clock nets, which also gave the slew misses, and the port
registers lost their place near the mean arrival. The flow's closing layout
(commit c5d1a78, runs/final-55-closing.rst) lets the antenna repair use
bridges again and brings the antenna misses to 6 nets, but keeps 7 slew
misses on two clock nets. It has not had a whole sign-off run. The three
failing checks stand in ``signoff/pending``.
