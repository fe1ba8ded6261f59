Power breakdown of release 1.1
==============================

The three builds of release 1.1 were rebuilt from the sources of commit
518e6ea, and each final DEF equalled the release's: baseline ``59943e72...``,
ECO database ``30541d68...`` and grade ``55894e22...``. Each build then had a
sign-off power run of its own, with the grade's locked limits of commit
4ba43b0 (``signoff run signoff/LEVEL.toml --only power --out ...``, sign-off
1.6d), the workload at the build's period on the final netlist with its
extracted parasitics at tt, and ``scripts/power_breakdown.py`` summed each
run's per-instance table by part (``make power-breakdown`` runs both steps).
Energy is the power times the workload's length, 894,720 ns at 9.09 ns and
821,846 ns at 8.33 ns. SRAM figures rest on the typical-only SRAM view and are
estimates.

================================  ======  ==========  ===========  ======  ==========  ===========
part                              fse mW  fse_eco mW  fse_fast mW  fse nJ  fse_eco nJ  fse_fast nJ
================================  ======  ==========  ===========  ======  ==========  ===========
SRAMs, fixed allowance            70.00   70.00       70.00        62630   62630       57529
SRAMs, Liberty power              26.11   26.11       28.42        23361   23364       23354
clock tree buffers                16.46   16.93       19.55        14727   15145       16071
clock gates                       0.04    0.04        0.04         32      33          30
registers                         36.24   36.35       39.44        32420   32520       32415
logic of u_ring                   0.00    0.00        0.00         1       1           0
logic of u_ctrl                   0.00    0.00        0.00         1       1           0
logic of u_stream_in              0.20    0.21        0.25         182     187         203
logic of u_resample               2.04    2.08        2.27         1826    1863        1869
logic of u_focus                  0.85    0.87        0.97         758     781         796
logic of u_mapupd                 0.12    0.12        0.11         104     108         90
logic of u_smooth                 1.11    1.13        1.23         991     1013        1012
logic of u_blend                  0.21    0.21        0.23         188     192         191
logic of u_stream_out             0.08    0.09        0.10         76      78          81
timing repair buffers             6.72    7.14        8.30         6012    6391        6821
rebuilt logic                     0.07    0.07        0.13         64      66          108
slew and load repair buffers      0.80    0.85        1.32         715     760         1082
hold buffers                      0.28    0.30        0.40         247     266         326
port buffers                      0.15    0.16        0.14         136     142         114
antenna buffers                                       0.00                             1
reset trees                       0.00    0.00        0.00         0       0           0
scan enable tree and outputs      0.00    0.00        0.00         0       0           0
top-level logic                   0.19    0.20        0.00         168     180         0
fill, tap, decap and diode cells  0.00    0.00        0.00         0       0           0
================================  ======  ==========  ===========  ======  ==========  ===========
total                             161.66  162.87      172.90       144638  145721      142096
================================  ======  ==========  ===========  ======  ==========  ===========

The clock tree counts every driver of a clock net but the gates: the trunks,
the tree builder's buffers and its leaf buffers. Registers include the scan
flops, the lockup latches and the reset synchronizers. A unit's logic is every
other cell that synthesis named in that unit. The repairs' cells keep the
names that the flow gives them, and count by those names.

Sign-off's own groups for the grade were clock 19.59, sequential 39.44,
combinational 15.45 and macro 98.42 mW, of 76.67 mW internal, 26.09 mW
switching and 0.13 mW leakage power.

Reading
-------

Per cycle the grade draws what the ECO database draws. At 8.33 ns the ECO
database's figures would scale by 9.09 / 8.33 to 18.47 mW of clock tree,
39.66 mW of registers and 28.50 mW of SRAM Liberty power, against the grade's
19.55, 39.44 and 28.42 mW. The grade's own excess is 1.1 mW in the clock tree
and about 1.5 mW in the repair buffers.

Two parts are set by the netlist and the workload, not the layout. A
register's clock pin costs the same energy at any clock slew in the kit's
tables (49.6 fJ a cycle for ``sedfxtp_1`` and 39.8 fJ for ``sdfxtp_1``), and
an SRAM's clock costs 9.59 pJ an edge whether it is selected or not. The
registers and the SRAMs therefore hold 67.86 mW, which with the 70 mW
allowance leaves 25.0 mW of the 162.9 mW goal for everything else. That is
35.0 mW in the grade today: 19.55 mW of clock tree, 8.30 mW of timing repair
buffers, 5.16 mW of the units' logic, 1.32 mW of slew repair and 0.71 mW of
the rest. The goal asks 29% of it back.

Of the grade's 1,044 clock tree cells, the 762 leaf buffers take 13.0 mW
(6.37 mW in 275 ``clkbuf_16``, 6.43 mW in 450 ``clkbuf_8``), about 8 mW of it
in the leaf nets' switching, which the flops' clock pins mostly set. The 221
branching buffers take 5.5 mW, and the 61 buffers of fanout one that pad the
free branches 1.0 mW. All five clock gates stand by the trunk's end, from
1,610 to 1,754 um up the core, while their sinks lie up to 1.6 mm away (the
resampler's in the north end, the smoothing filter's over the south half).

Of the 13,355 timing repair buffers, 12,761 were added by timing-driven global
placement and the rest by the clock tree stage's setup repair, which also
sized 12,343 cells up and ended 0.345 ns above its target.
