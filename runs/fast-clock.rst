Clock tree of the 120 MHz grade
===============================

The grade's goals are a ``clk`` skew at ss of at most 0.30 ns over all flops
and every SRAM clock pin within 0.30 ns of the flops' mean at ss, tt and ff
(``make fast-clock-report``, arrivals without derates on extracted wires of
the updated kit). These trials changed only the clock tree stage, or a step
after it, on the placement of f1 (``runs/fast-guides.rst``), which every
later run repeated. The trials named c were run from a script outside the
repository on copies of that placement, with the flow's stage scripts and
the settings given. Each was judged after routing.

The tree
--------

The tree builder builds one tree below each trunk, with the gated branches
balanced against the free ones. Traced on the routed layout of f8 at ss
(derated arrivals), the clock reaches the end of the trunk at 1.91 ns. The
latest flops, in the smoothing lanes, sit below ``u_gate_smooth`` (3.33 ns
at its output) and six more levels of ``clkbuf_16`` and ``clkbuf_8``, each
0.36 to 0.64 ns apart over long wires to the south end, to 6.11 ns. The
earliest, the control's, sit below a chain of ten ``clkbuf_4`` to
``clkbuf_16`` buffers of fanout one that the builder adds to match them, to
5.72 ns. The two kinds of branch are built from different mixes of wire and
cell delay, so the routed skew moves whenever routing or the repairs move
either, and the builder's own estimate (a skew of about 0.23 ns, to which it
expects routing to add about 0.19 ns) leaves little of the 0.30 ns goal.

Trials
------

======  =================================================  =======  =======  =========  ==========
run     change                                             setup    hold     skew at    SRAM pins
                                                           (flow)   (flow)   ss (ns)    at ss (ns)
======  =================================================  =======  =======  =========  ==========
f1      tree as built, skew limit 0.25 ns                  +0.129   +0.150   0.299      -0.072 to
                                                                                        +0.112
f4      skew limit 0.15 ns                                 -0.070   +0.136   0.392      -0.137 to
                                                                                        +0.168
cB      sink clusters of 12 in place of 24                 +0.257   +0.131   0.603      up to
                                                                                        +0.365
cC      skew limit 0.35 ns                                 +0.153   +0.154   0.365      -0.108 to
                                                                                        +0.183
cD      leaf balance on placement wires, by added buffers  +0.175   +0.148   0.345      -0.065 to
                                                                                        +0.182
f5      leaf balance on placement wires, by resizing the   +0.155   +0.116   0.293      -0.076 to
        leaves' root buffers                                                            +0.086
cG      as f5, with a slew cap of 0.20 ns at ss            +0.208   +0.132   0.358      -0.058 to
                                                                                        +0.061
f6      as f5, with the slew cap at the tree's own         +0.223   +0.122   0.432      -0.107 to
        largest slew                                                                    +0.145
f8      f1 with the scan_mode net kept from the repairs    +0.192   +0.126   0.406      -0.138 to
                                                                                        +0.194
cI      f8 with non-default rules on every tree level      +0.168   +0.126   0.399      -0.063 to
                                                                                        +0.256
cK      cI with the clock gates resized                    +0.214   +0.130   0.352      -0.083 to
                                                                                        +0.164
cJ      f8 with the clock gates resized                    +0.176   +0.161   0.297      -0.055 to
                                                                                        +0.147
cL      f1 with each clock gate moved to the centroid of   +0.250   +0.148   0.888      -0.111 to
        its flops before the tree                                                       +0.420
======  =================================================  =======  =======  =========  ==========

The balance trials measured each leaf net on placement wires after the tree
and resized or buffered its root so that its pins came nearest the mean. On
placement wires the spread fell from 0.21 to 0.14 ns (f5), but the routed
arrivals of the control's leaves lay 0.12 ns further from the mean than their
estimates, and the smaller root buffers left 58 clock pins at 163 ps at tt,
over sign-off's 150 ps limit (a sign-off run of the timing groups on f5). A
balance of the leaves on the extracted wires of f8, before the routed
repairs, resized 333 leaf drivers and left the spread at ss as it was (5.996
to 6.423 ns derated, against 6.000 to 6.426 ns), because the spread comes
from the levels above the leaves. The repair command for standing trees took
f4 from -0.070 to -0.118 ns and did not narrow the tree. The clock gates are
placed near the trunk's end, and only one of them was resized in cJ and cK
(the pattern named the first match only), so these two runs differ from f8
by one cell.

Decision
--------

The grade keeps the tree as the builder makes it, with the 0.25 ns limit of
the 110 MHz builds (f1). The routed skew of that flow is 0.299 ns at ss, and
the flow repeats it exactly, but any change of the placement, the tree or the
repairs moves it by up to 0.13 ns either way. The f8 change that moved it (the
scan_mode net kept from the repairs) was therefore taken back, and the slew
on that net is repaired on the routed layout instead (``runs/fast-signoff.rst``).
Moving each clock gate to the middle of its flops before the tree (cL, from
a copy of the clock tree stage outside the repository) made it far worse: the
smoothing gate moved to the south end, and its branch then reached its flops
and SRAMs up to 0.42 ns after the mean at ss. Driving the free branches
through wire rather than chains of buffers, so that both kinds of branch have
the same make-up, was not tried.
