Clock trunk and antenna repair
==============================

These four runs took the closing layout of ``final-55-closing`` to a layout on
which sign-off's antenna, slew and port-skew checks pass. Each was judged by
``signoff run --only antenna,electrical,clocks,slack`` on a copy of its
layout, and by ``make clock-report``. The placement is the same in all four
(the flow at commit ffbd47e, 54,528 synthesized cells, die 1197.84 x
3593.12 um), and t3 to t5 share one clock tree.

Cause
-----

The kit's cell LEF gives ``sky130_fd_sc_hd__diode_2`` a gate area equal to
its diffusion area, and the router counted each diode as a gate. On a net
with two SRAM address pins and one diode that cut the router's ratio from 530
to 116, while sign-off's check, whose cell view has no such area, read 530.
The router therefore passed nets that sign-off failed. Separately, the
repair, free to use every means, hung load gates on two clock nets, which
broke the slew limit there and moved seven port registers out of the port
window.

Runs
----

t1 read a copy of the cell LEF without the diode's gate area (commit
ffbd47e). t3 added the trunk down the central channel (commit 6c9628f) and
repaired antennas with diodes alone at a 50% margin. t4 lowered the margins
to 20% after global routing and 10% after the timed rounds, and repaired the
last antennas with bridges first. t5 kept diodes alone at those margins, and
10% of the slew limit in the timed rounds (commit 9092278). The antenna stage
(commit 1041dcd) then buffered the one SRAM pin that t5 left over the rule.

==========================  ============  ============  ============  ============
figure                      t1            t3            t4            t5
==========================  ============  ============  ============  ============
routed setup (flow, ss)     +0.188 ns     +0.332 ns     +0.780 ns     +0.779 ns
sign-off setup (ss)         +0.332 ns     +0.398 ns     +0.747 ns     +0.747 ns
sign-off hold (ff)          +0.144 ns     +0.161 ns     +0.162 ns     +0.162 ns
diodes after timed rounds   3             2,552         66            296
antenna nets over           0             0             1             1 (0 after
                                                                      the stage)
pins over the slew limit    7             23            1             0
clock skew (sign-off)       0.785 ns      0.382 ns      0.372 ns      0.361 ns
port skew (limit 0.5 ns)    0.593 ns      0.234 ns      0.218 ns      0.208 ns
clk latency (sign-off, ss)  5.55 ns       6.12 ns       6.13 ns       6.12 ns
==========================  ============  ============  ============  ============

The misses, as sign-off printed them::

    t1  fail slew/func/ss_100C_1v60: 7 pins over; worst clkbuf_leaf_129_clk/A 0.9655 ns (at most 0.75), antload335/A 0.9509 ns
        fail port_skew/func/ss_100C_1v60/clk: 0.593 ns (at most 0.5), u_stream_in.u_frame_port.tready$_DFF_PN0_/CLK at 6.141, mean 5.548
    t3  fail slew/func/ss_100C_1v60: 23 pins over; worst u_resample.u_src2.u_macro/addr0[3] 0.827 ns (at most 0.75)
    t4  fail nets: 1 nets break an antenna rule: net16042 on met4 at u_resample.u_src2.u_macro/din0[31] (ratio 2118.80, at most 400.00)
        fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer8022/A 0.7826 ns (at most 0.75)
    t5  fail nets: 1 nets break an antenna rule: net16042 on met4 at u_resample.u_src2.u_macro/din0[31] (ratio 2118.80, at most 400.00)

With the diode's gate area gone the antenna check passed in t1, but the load
gates still broke the clock slews. In t3 the trunk and diodes alone cleared
the clock nets and the port window. The 2,552 diodes that the 50% margin hung
on nets after the last slew repair, however, took 23 SRAM address pins over
the slew limit. With the smaller margins in t4 and t5 the late diodes fell to
66 and 296, and the 10% slew margin in t5 kept every pin under the limit.

Net ``net16042`` runs from a repair buffer in the central channel to
``din0[31]`` of ``u_src2``, whose pin is on met4 only, through 295 um of met1
in the macro channel and a 78 um met4 segment. The router's check counts the
driver's diffusion across that segment (ratio 2141 against 3236), and
sign-off's check does not (2119 against 400). Bridges in t4 did not cause it,
since t5 has the same wire. The antenna stage now lists such pins with the
open check and buffers each from beside it. On t5 it buffered this one pin in
23 s, kept the flow's slacks, and the open check then found no net over the
rules.

Clock trees
-----------

``make clock-report`` on t4 (t5 has the same tree), arrivals without derates:

=======  ===========================  ==========  ======================  ====================
corner   clk flops min / mean / max   skew        SRAM pins from mean     ring_clk skew
=======  ===========================  ==========  ======================  ====================
ss       5.911 / 6.009 / 6.184 ns     0.273 ns    -0.091 to +0.150 ns     0.054 ns
ff       2.138 / 2.192 / 2.242 ns     0.104 ns    -0.030 to +0.043 ns     0.014 ns
tt       3.240 / 3.324 / 3.414 ns     0.175 ns    -0.049 to +0.073 ns     0.025 ns
=======  ===========================  ==========  ======================  ====================

On the closing layout before these runs the same report gave 0.799 ns of skew
at ss, a latest SRAM pin at +0.230 ns, and port registers up to +0.581 ns.
The trunk adds about 0.6 ns of insertion delay.

Not checked
-----------

Only the four sign-off groups above were run on these layouts. The SRAM
paths rest on the typical-only view and are estimates.
