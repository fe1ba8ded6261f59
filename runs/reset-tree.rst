Reset distribution trees
========================

The worst setup path of the frozen layout (signoff-full3) and of its ECO was
the core reset's recovery path. In the routed layout the synchronizer
``u_core_reset_sync`` reached its 765 sinks through the bypass mux and a
serial chain of twenty buffers that timing-driven placement and the repairs
had hung along the net's Steiner route across the die. Lines of the flow's
routed report::

   6.279    6.279   clock network delay (propagated)
   0.694    6.973 ^ u_core_reset_sync.second_stage$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
   0.146    7.120 v _0970_/Y (sky130_fd_sc_hd__mux2i_1)
   0.110    7.229 ^ rebuffer10866/Y (sky130_fd_sc_hd__inv_1)
   0.212    7.441 ^ hold23525/X (sky130_fd_sc_hd__clkbuf_1)
   0.232    7.673 ^ rebuffer10072/X (sky130_fd_sc_hd__buf_6)
   ...      (fifteen more buffers of drive 1 to 8)
   0.565   14.094 ^ rebuffer10096/X (sky130_fd_sc_hd__clkbuf_4)
   0.003   14.096 ^ u_mapupd.u_score.out_valid$_DFFE_PN0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)
            0.926   slack (MET)

The placement stage now builds a tree on each wide net behind the two reset
synchronizers (``flow/reset_tree.tcl``). After global placement and the scan
stitch it removes the buffers that the placer put behind each synchronizer,
keeping the inverters and so each sink's polarity, groups the sinks by
recursive bisection into leaves of at most 12 under a ``buf_8``, the leaves
into branches of at most 4 under a ``buf_12``, and the branches in pairs
under ``buf_16`` stages up to one root, and keeps the tree's buffers and nets
don't-touch. The specification's section on reset trees gives the sizes.

Trials
------

Each trial rebuilt the layout from the floorplan on with the flow of the
working tree. Slacks are the flow's routed figures, at ss for setup and ff
for hold, and the recovery slack is that of the worst path from the core
synchronizer.

=====  ==================================================  ===========  ===========  ==========  ===========  ============================================
trial  change                                              recovery     setup        hold        recovery     sign-off groups run
                                                           data path    (routed)     (routed)    slack
=====  ==================================================  ===========  ===========  ==========  ===========  ============================================
--     frozen layout (signoff-full3)                       7.82 ns      +0.779 ns    +0.171      +0.926 ns    whole: PASS
rt3    nets held through global placement with their       5.21 ns      +0.345 ns    +0.126      +3.268 ns    --
       drivers' arcs cut, leaves of 20 (``buf_4``),
       branches of 6
rt4    as rt3, leaves of 12 (``buf_8``), branches of       5.57 ns      +0.103 ns    +0.142      +3.010 ns    slack pass (+0.058 ns); electrical fail
       4 (``buf_12``), pairs (``buf_16``)
rt5    placement as the frozen flow's, the placer's        --           +0.068 ns    +0.168      --           slack fail (-0.030 ns); electrical fail
       buffers removed before the tree
rt6    rt5, the routed antenna repair ahead of the         4.85 ns      +0.480 ns    +0.169      +3.901 ns    slack, antenna, clocks pass; electrical fail
       timing rounds, and a 0.2 ns routed setup margin
rt7    rt6 with a 20% routed slew margin (the flow of   4  .85 ns    +  0.192 ns  +  0.168    +  3.904 ns  s  lack (+0.246 ns), electrical, antenna,
       commit 6c6a532)                                                                           pla          cement pass; ECO on it: slack (+0.265
                                                                                                 ns)          , electrical, frozen, antenna pass
=====  ==================================================  ===========  ===========  ==========  ===========  ============================================

rt3 left four branch buffers and the root over the 0.75 ns slew limit (up to
1.07 ns), because a ``buf_16`` drove 0.57 pF of root wire and a ``buf_4``
its leaf's spread. The don't-touch trees cannot be repaired, so rt4 sized
them from the loads. Holding the nets through placement changed the placement
of everything else, so rt5 leaves global placement as the frozen flow had it
and takes the placer's buffers out afterwards.

rt4 and rt5 missed sign-off's slew limit by up to 15% on long nets of the
smoothing filter that the flow's routed repair had passed, at the far end of
700 um of met2 and met3 with up to 17 antenna diodes, and rt5 missed setup by
0.030 ns on a smoothing lane path whose launch clock came 1.06 ns after its
capture clock inside the gated smoothing tree. The routed repair's own
selective extraction read that path 0.23 ns better than sign-off. rt6 moved the
routed antenna repair ahead of the timing rounds, so that the rounds time the
diodes, and gave the rounds a 0.2 ns setup margin, which closed setup (+0.480
ns in the flow). Its slews still missed by up to 1.6% (0.762 ns, the diodes of
``net21393``, a 700 um net of the smoothing window driven by a ``buf_6``),
which the flow read at 0.682 ns. Sign-off's extraction gives long nets more
wire capacitance than the flow's (0.46 against 0.36 pF on one clock net), so
rt7 gives the rounds the placement's 20% slew margin. Its slews, antennas and
setup pass at sign-off, at a cost of 0.29 ns of routed setup slack against
rt6.

The ECO on rt7's layout, with the ECO script of that time, missed sign-off's
slew limit on four clock pins of the gated smoothing tree (0.788 ns), which the
timing repairs leave alone, and then, with those nets buffered, on one net of
its own repair (0.79 ns). The ECO now buffers the clock nets that the updated
rules take within a quarter of the limit (two nets here), repairs the rerouted
wires' antennas before its rounds and keeps 30% of the slew limit in them. Run
so on rt7's layout, it passed sign-off's slack, electrical, frozen and
antenna groups, with 244 frozen cells moved and 5 removed.

Figures
-------

The worst recovery path from the core synchronizer, at ss in the flow, before
and after. The tree's root net is the longest of its nets, and a ``buf_16``
drives its 0.40 pF with a slew of 0.61 ns::

   6.005    6.005   clock network delay (propagated)
   0.710    6.715 ^ u_core_reset_sync.second_stage$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
   0.148    7.061 v _0970_/Y (sky130_fd_sc_hd__mux2i_1)
   0.136    7.197 ^ rebuffer10866/Y (sky130_fd_sc_hd__inv_2)
   0.300    7.497 ^ load_slew16387/X (sky130_fd_sc_hd__buf_12)
   0.597    8.095 ^ u_core_reset_sync_tree0_5_0/X (sky130_fd_sc_hd__buf_16)
   0.779    8.873 ^ u_core_reset_sync_tree0_4_1/X (sky130_fd_sc_hd__buf_16)
   0.563    9.436 ^ u_core_reset_sync_tree0_3_2/X (sky130_fd_sc_hd__buf_16)
   0.438    9.873 ^ u_core_reset_sync_tree0_2_4/X (sky130_fd_sc_hd__buf_16)
   0.413   10.286 ^ u_core_reset_sync_tree0_1_9/X (sky130_fd_sc_hd__buf_12)
   0.557   10.843 ^ u_core_reset_sync_tree0_0_36/X (sky130_fd_sc_hd__buf_8)
   0.014   10.857 ^ u_blend.product_valid$_DFFE_PN0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
            3.904   slack (MET)

=====================================  ===============  ===============
figure                                 frozen layout    rt7
=====================================  ===============  ===============
buffers behind the core synchronizer   20 in series     6 levels, 95
                                                        buffers
worst recovery data path (ss)          7.82 ns          4.85 ns
worst recovery slack (ss)              +0.926 ns        +3.904 ns
worst setup slack, flow (ss)           +0.779 ns        +0.192 ns
worst setup slack, sign-off (ss)       +0.747 ns        +0.246 ns
worst hold slack, sign-off (ff)        +0.162 ns        +0.168 ns
placed standard cells                  73,001           72,328
=====================================  ===============  ===============

The setup slack that the frozen layout had in hand was not the reset tree's to
keep: the worst setup path of rt4 to rt7 lies in the smoothing filter's
lanes (in rt3 it was the composite output port ``m_pix_tdata[24]``), where
the gated smoothing clock tree puts up to 1.2 ns between a launch and a
capture register, and its slack moved between +0.07 and +0.48 ns with
changes that did not touch it.

Not checked
-----------

The trials ran the sign-off groups named in the table only. The frozen
layout's figures are those of signoff-full3, and the release run judges the
layout of the committed flow as a whole.
