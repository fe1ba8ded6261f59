First whole sign-off
====================

The first run of the whole sign-off judged the layout of run final-55 (commit
a4f104d, 54,528 synthesized cells) with ``signoff run signoff/fse.toml -j 8``,
both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. It took 33 minutes
and ended in SIGNOFF FAIL with 19 checks passed.

What passed
-----------

Timing passed in both modes at every corner on extracted parasitics with 5%
OCV and 10% on the SRAMs, and so did DRC and LVS of the merged GDS::

    PASS  slack        48 of 48 items passed, 494 s
    PASS  clocks       16 of 16 items passed, 787 s
    PASS  routing      6 of 6 items passed, 790 s
    PASS  lvs          10 of 10 items passed, 1272 s
    PASS  drc          3 of 3 items passed, 1972 s
    PASS  goals        2 of 2 items passed, 0 s

==============================  ==============  =====================
figure                          value           note
==============================  ==============  =====================
setup slack, func, ss           +0.475 ns       SRAM paths estimates
setup slack, shift, ss          +4.035 ns
hold slack, ff                  +0.147 ns
clock latency (clk, ss)         5.30 ns
clock skew                      0.256 ns
port skew                       0.131 ns
router violations, DRC          0, 0
macro area                      2,669,976 um2   goal 2,669,000
workload pixels per kcycle      2000            goal 1950
die                             1197.84 x 3593.12 um
==============================  ==============  =====================

What failed, and why
--------------------

Every check that reads the final netlist stopped in its reader::

    ERROR equiv  ... final.v:109828: ERROR: Cannot add cell `\scan_enable_0_10'
          because a signal with the same name was already created

The scan enable tree named each buffer and its net alike. That one fault
took down equiv, rtl, structure, crossings, gatesim, power and ir, and the
parasitics check found the same 573 nets without parasitics. The other
findings were real::

    FAIL  antenna  19 nets break an antenna rule: s_map_tdata[17] on met4 at
          rebuffer11304/A (ratio 2875.54, at most 2773.88) ...
    FAIL  electrical  slew/func/ss_100C_1v60: 7 pins over; worst antbuf22459/A
          0.7628 ns (at most 0.75)
          port_buffers: 3 ports meet logic with no buffer or pad between:
          scan_out[0], scan_out[1], scan_out[7]

Fixes
-----

The scan tree's nets now carry their own names (commit f553412), each chain's
end drives its ``scan_out`` port through a buffer, and the antenna and slew
margins of the flow were widened. The layout was then rebuilt as run
signoff-full2 judges it. ``record`` failed only because ``runs/signoff.csv``
did not exist yet, so the second run records its figures.
