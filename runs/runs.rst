Layout runs
===========

Each run below decided something, and each has a record of its own in this
folder. Slacks are the flow's own, at ss for setup and ff for hold, with scan
flops, 5% OCV and the setup uncertainty. Placed figures use placement
parasitics and ideal clocks, routed ones extracted parasitics. Overflow counts
the gcell edges that global routing found short of free tracks, in the check
after placement or in the route stage. DRC is the router's count. Utilization
is the plan's (cell area over the placeable core), at the start and at the
last stage reached. Every run has the same die, 1197.84 x 3593.12 um. The last
column names the sign-off groups that were run on the layout and their
outcome.

========================  =======  =======  ========  ========  =========  ========  ===  ==========  ===============  =======================================
run                       commit   reached  WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  core (mm2)  utilization (%)  sign-off groups
========================  =======  =======  ========  ========  =========  ========  ===  ==========  ===============  =======================================
place-open-channels (x2)  1779c96  place    +0.095    0         +0.046     1,762     --   4.182       54.9 / 61.5      --
route-closed-channels     1779c96  route    +0.484    0         +0.150     0         0    4.182       54.9 / 63.5      --
route-lower-adjustments   1779c96  route    +0.407    0         +0.133     0         0    4.182       54.9 / 63.5      --
final-55                  a4f104d  final    +0.484    0         +0.150     0         0    4.182       54.9 / 63.5      slack pass, electrical and antenna fail
place-repeat (x3)         a4f104d  place    -0.427    -1.420    +0.052     0         --   4.182       54.9 / 60.8      --
route-read-fences         230e9f5  route    +0.756    0         +0.146     0         0    4.182       54.9 / 63.2      --
final-55-ports            bb4dca2  final    +0.055    0         +0.148     0         0    4.182       54.9 / 63.6      slack pass, electrical fail
final-55-repaired         1217605  final    +0.476    0         +0.167     0         0    4.182       54.9 / 63.5      slack pass, electrical and antenna fail
final-55-diodes           9a49e68  final    +0.794    0         +0.166     0         0    4.182       54.9 / 63.5      slack pass, electrical and antenna fail
final-55-closing          c5d1a78  final    +0.458    0         +0.167     0         0    4.182       54.9 / 63.5      slack pass, electrical and antenna fail
route-clock-nets-kept     c5d1a78  final    +0.014    0         +0.163     0         0    4.182       54.9 / 63.5      slack pass, electrical and antenna fail
trunk-antennas t1         ffbd47e  final    +0.188    0         +0.147     0         0    4.182       54.9 / 63.5      antenna pass, electrical and clocks fail
trunk-antennas t3         6c9628f  final    +0.332    0         +0.155     0         0    4.182       54.9 / 64.2      antenna and clocks pass, electrical fail
trunk-antennas t4         6c9628f  final    +0.780    0         +0.171     0         0    4.182       54.9 / 63.6      clocks pass, antenna and electrical fail
trunk-antennas t5         9092278  antenna  +0.779    0         +0.171     0         0    4.182       54.9 / 63.7      electrical and clocks pass, antenna fail
signoff-full3             ecb08ba  final    +0.779    0         +0.171     0         0    4.182       54.9 / 63.7      whole sign-off: SIGNOFF PASS
eco-kit-update            4ad0518  eco      +0.198    0         +0.177     0         0    4.182       54.9 / 63.9      whole ECO sign-off: SIGNOFF PASS
reset-tree rt3            09577a3  route    +0.345    0         +0.126     0         0    4.182       54.9 / --        --
reset-tree rt4            09577a3  final    +0.103    0         +0.142     0         0    4.182       54.9 / --        slack pass, electrical fail
reset-tree rt5            2346051  final    +0.068    0         +0.168     0         0    4.182       54.9 / --        slack and electrical fail
reset-tree rt6            2346051  final    +0.480    0         +0.169     0         0    4.182       54.9 / --        slack, antenna, clocks pass, electrical fail
reset-tree rt7            6c6a532  final    +0.192    0         +0.168     0         0    4.182       54.9 / 63.3      slack, electrical, antenna, placement pass
reset-tree ECO on rt7     ef56dfb  eco      +0.190    0         +0.176     0         0    4.182       54.9 / --        slack, electrical, frozen, antenna pass
release-1.0 baseline      8ca7a52  final    +0.192    0         +0.168     0         0    4.182       54.9 / 63.3      whole sign-off with --release: SIGNOFF PASS
release-1.0 ECO           8ca7a52  eco      +0.190    0         +0.176     0         0    4.182       54.9 / 63.4      whole ECO sign-off with --release: SIGNOFF PASS
release-1.1 baseline      c29cc2d  final    +0.192    0         +0.168     0         0    4.182       54.9 / 63.2      whole sign-off with --release: SIGNOFF PASS
release-1.1 ECO           c29cc2d  eco      +0.190    0         +0.176     0         0    4.182       54.9 / 63.4      whole ECO sign-off with --release: SIGNOFF PASS
========================  =======  =======  ========  ========  =========  ========  ===  ==========  ===============  =======================================

The closed-channel runs were made from the working tree of 1779c96 with the
channel blockages switched on by a setting, which commit fb09888 then made the
flow's default. place-repeat holds the three placements (one at 8 threads, two
at 4) that gave the same DEF as final-55. The antenna miss of final-55 was
found by a whole sign-off run on a copy of that layout. final-55-diodes and
final-55-closing changed only the route stage, and reuse the placement and
clock tree of final-55-repaired, as does the trial route-clock-nets-kept, which
was made with a route script outside the repository.

The trunk-antennas runs (t1, t3, t4 and t5 of ``runs/trunk-antennas.rst``)
changed only the clock tree and route stages and share the placement of the
flow at ffbd47e. t4 was made from the working tree of 6c9628f with the route
stage's margins and bridge repair that it describes, and t5 sign-off's
antenna miss is the one net that the antenna stage of 1041dcd then buffered.

The release-1.0 runs are ``runs/release-1.0.rst``: the layout of the
baseline is the same as rt7's, placement for placement, and the ECO the same
as the last ECO trial on rt7. The release-1.1 runs are ``runs/release-1.1.rst``: their final DEFs are
release 1.0's byte for byte, so the flow's slacks are release 1.0's. Their
final utilization was counted by ``scripts/utilization.py``, which gives
63.2% for the baseline's final DEF, where release 1.0's row gives 63.3%.

The reset-tree runs are the trials of ``runs/reset-tree.rst``, each made
from the working tree of the commit named, with the changes that the record
describes. rt7's flow is the one committed at 6c6a532, and the ECO on it the
one committed at ef56dfb.

eco-kit-update is the late kit's ECO on the layout of signoff-full3, with
the flow's slacks taken on the updated kit's rules. signoff-full3 is ``make
signoff`` from a clean checkout, and its layout is
the same as t5's after the antenna stage. Until those runs, final-55-closing
was the layout in ``build/layout``. Every scene meets timing
there in the flow and at sign-off, the router leaves no violation, and the
sign-off groups for electrical rules and antennas still fail, as its record
tells.

120 MHz grade
-------------

The grade's runs (``make fast``) are made from the ECO's reference netlist on
the updated kit at 8.33 ns, in the same die. Slacks and utilization are
counted as above, on the updated kit's rules, and the utilization comes from
``scripts/utilization.py``. The skew column is ``clk`` at ss from the clock
report (goal 0.30 ns). Runs named c were made from a script outside the
repository on copies of f1's placement with the settings that
``runs/fast-clock.rst`` gives, and the runs without a commit of their own were
made from the working tree of the commit named, with the change that the
record describes.

======  =======  =======  ========  ========  =========  ========  ===  ===============  ========  ==========================================
run     commit   reached  WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  utilization (%)  skew      sign-off groups
======  =======  =======  ========  ========  =========  ========  ===  ===============  ========  ==========================================
f1      eb24dfc  final    +0.129    0         +0.150     0         0    54.9 / 64.8      0.299     --
f3      693fca9  place    -4.821    -3,812    +0.050     20,000    --   54.9 / --        --        --
f4      35a395b  final    -0.070    -0.070    +0.136     0         0    54.9 / --        0.392     --
f5      35a395b  final    +0.155    0         +0.116     0         0    54.9 / --        0.293     slack pass, clocks fail (slew at tt)
f6      35a395b  final    +0.223    0         +0.122     0         0    54.9 / --        0.432     --
f7      73a345a  final    +0.129    0         +0.150     0         0    54.9 / 64.8      0.299     whole sign-off: power, ir, electrical and
                                                                                                   record fail
f8      73a345a  final    +0.192    0         +0.126     0         0    54.9 / --        0.406     --
f9      c44a523  final    +0.130    0         +0.150     0         0    54.9 / --        0.300     --
f10     1de29a6  final    +0.129    0         +0.150     0         0    54.9 / 64.8      0.299     whole sign-off, see its record
rel1.1  c29cc2d  final    +0.129    0         +0.150     0         0    54.9 / 64.8      0.299     whole sign-off with --release: SIGNOFF
                                                                                                   PASS
======  =======  =======  ========  ========  =========  ========  ===  ===============  ========  ==========================================

rel1.1 is the grade's layout in the release 1.1 run (``runs/release-1.1.rst``),
byte for byte the same final DEF and pictures as f10. f1 and f3 are ``runs/fast-guides.rst``, f4 to f6 and f8 with the c trials
``runs/fast-clock.rst``, and f7, f9 and f10 ``runs/fast-signoff.rst``. The
overflow of f3 is the count of routing cells over capacity that the check
after placement printed, and its hold is the placed one at ff. f7 and f10 have the same layout up to the antenna stage,
which in f10 also repairs the slew of the scan_mode net.

The grade's power trials (``runs/fast-power.rst``) were built from worktrees
of the commit named with the change that the record gives. Power is sign-off's
workload power at tt, and skew and slew come from the grade's clock report
(``clk`` at ss, clock pins at tt); a dash marks a figure that was not
measured. rel1.2 and rel1.3 are the grades of the release 1.2 and 1.3 runs
(``runs/release-1.2.rst``, ``runs/release-1.3.rst``), with sign-off's slacks. Up to rel1.2 the skews are the clock report's on the
layout tool's extraction, which reads long clock wires faster than sign-off's
(rel1.2 reads 0.518 ns on OpenROAD's); b7 to b9 are on OpenROAD's, with
sign-off's slacks. b3 to b9 ran the antenna stage alone on rel1.2's routed
database; b3 to b6 and b8 ran uncommitted states of the balance on top of the
commit named, which ``runs/fast-power.rst`` describes. g1 stopped after placement, and its slacks are placed ones. p4's
skew is that of the same scripts rebuilt at 8 threads, and the designed
tree's scripts (d1 to d4) stayed in their worktrees, since the tree was not
taken. cg1 to cg10 are the clock gating trials (``runs/fast-gating.rst``),
built from worktrees of the commit named with the change that the record
gives, at 8 threads; their skews are on OpenROAD's extraction and their
slacks sign-off's. cg1 to cg4 were judged and stopped at the tree stage, and
c1 is the routed steps of cg8 on release 1.3's netlist at 4 threads.
pre1.4 is the first release 1.4 run, which failed the grade's port skew.
ct1 to ct3 bound the tree's buffer distance after release 1.4
(``runs/fast-gating.rst``); their slacks are the balance's on OpenROAD's
extraction. rel1.5 is the release 1.5 run (``runs/release-1.5.rst``), with
sign-off's slacks.

======  =======  =======  ========  =========  ===============  ========  ========  ==========
run     commit   reached  WNS (ns)  hold (ns)  change           skew      slew      power
                                                                (ns)      (ps)      (mW)
======  =======  =======  ========  =========  ===============  ========  ========  ==========
p1      5b0735a  final    -0.025    +0.136     builder copies   --        --        174.33
p2      5b0735a  final    -0.297    +0.145     gate copies      --        --        174.54
p3      5b0735a  final    +0.268    +0.130     spend slack      --        --        174.40
p4      87602d7  final    +0.201    +0.119     enable flops     0.347     --        170.84
                                               as muxes
g1      1721b3e  place    -0.941    +0.049     sum guide        --        --        --
d1      1721b3e  final    --        --         designed tree    0.921     809       171.29
d2      1721b3e  final    +0.110    +0.120     designed tree    0.606     224       172.85
d3      1721b3e  final    +0.052    +0.082     d2 and p4        0.514     192       169.56
d4      1721b3e  final    +0.075    +0.115     d2, leaves       0.637     206       --
                                               sized
b2      369b5c5  final    --        --         balance on       0.323     --        --
                                               every cell
rel1.2  fde68c6  final    +0.235    +0.077     release 1.2      0.339     125       170.78
b3      d9384ed  antenna  --        --         balance in       --        --        --
                                               passes, 5 ps
                                               ends; stopped
b4      d9384ed  antenna  --        --         50 ps windows,   --        --        --
                                               3 passes; slew
                                               repair failed
b5      d9384ed  antenna  --        --         b4, branch       --        --        --
                                               delays; stopped
b6      d9384ed  antenna  --        --         b5, repeaters;   --        --        --
                                               stopped
b7      4a9ad99  final    +0.122    +0.002     5 passes, slew   0.327     138       170.53
                                               repair first
b8      4a9ad99  final    +0.254    +0.036     b7, weak pass    0.290     138       170.60
                                               taken back
b9      29f29fc  final    +0.254    +0.036     b8 and delay     0.290     138       170.60
                                               ladder
rel1.3  58d9f99  final    +0.254    +0.036     release 1.3      0.290     138       170.60
v1      1721b3e  final    +0.219    +0.121     power test       --        --        175.44
cg1     4fb6455  cts      --        --         every set        --        --        --
                                               gated, stock
                                               tree; stopped
cg2     4fb6455  cts      --        --         trees on trunks  --        --        --
                                               and unit gates;
                                               stopped
cg3     4fb6455  cts      --        --         gates' nets      --        --        --
                                               held; stopped
cg4     4fb6455  cts      --        --         cg3, gates by    --        --        --
                                               their flops;
                                               stopped
cg5     e9dc75c  final    --        --         gate copies      0.395     220       162.67
                                               within 150 um
cg6     521ed02  final    +0.291    +0.128     paying sets,     0.522     147       161.72
                                               span and flop
                                               bound
cg7     521ed02  antenna  --        --         cg6, late gates  --        --        --
                                               moved up;
                                               stopped
cg8     58b58ff  final    +0.124    +0.151     routed repair    0.686     149       161.79
                                               and balance on
                                               OpenROAD's
                                               extraction
cg9     58b58ff  final    --        --         cg8, gate taps   --        --        --
                                               before repair
cg10    0784700  final    +0.230    +0.200     cg8, output      0.727     132       161.44
                                               data registers
                                               ungated
pre1.4  2a1bb88  final    +0.124    +0.151     first release    0.686     149       161.79
                                               1.4 run (cg8)
rel1.4  172e740  final    +0.230    +0.200     release 1.4      0.727     132       161.44
                                               run (cg10)
c1      9def88d  final    +0.150    +0.148     release 1.3      0.504     --        --
                                               netlist, routed
                                               steps of cg8
ct1     5ed5a83  final    -0.506    +0.200     tree buffer      0.411     140       --
                                               distance 200 um
ct2     5ed5a83  final    +0.232    +0.200     tree buffer      0.516     132       161.90
                                               distance 400 um
ct3     5ed5a83  final    +0.074    +0.160     ct2, route       0.377     140       162.94
                                               hold aim 0.25
rel1.5  8a11439  final    +0.219    +0.200     release 1.5      0.516     132       161.90
                                               run (ct2)
======  =======  =======  ========  =========  ===============  ========  ========  ==========

