Verification
============

The Python reference model in ``model/fse_model.py`` follows the
specification bit for bit, and ``model/make_cases.py`` writes the cases in
``tests/cases/`` from it. The self-checking testbench ``tb/fse_tb.sv`` was
written from the specification and the interface specification, not from the
RTL. It drives ``fse_top`` over the ring as a host would, models the fetch and
write DMAs, and checks every output beat against the case and every register
and handshake against the interface specification.

Testbench runs
--------------

The sign-off command runs the twelve runs in Verilator (``make bench``).

==========================  ==================================================================
run                         what it covers
==========================  ==================================================================
``workload``                N = 3 with steps of 0, 2000 and 4095, sources always valid and
                            sinks always ready; prints ``FIGURE pixels_per_kcycle`` (the
                            stream that paces each pass, summed over the passes) and fails
                            below 1950
``stalls``                  random gaps on every input and back-pressure on every output
``n1``                      N = 1 on a short stripe, then with ``+backpressure`` N = 1 at
                            the largest step over 40 rows, with the sources always valid and
                            both sinks ready 17 cycles in 18. Bubbles are judged in the
                            alignment and smoothing passes, and the blending pass is checked
                            for its data only.
``n32``                     N = 32 on a short stripe
``lead``                    f = 4095 over 160 rows, with the DMA holding the frame to exactly
                            the lead L(j)
``ring``                    every register, pass-through, other nodes, unmapped addresses,
                            short and long frames
``queue``                   two commands during a pass, a third while the queue is full, a
                            fourth refused, shadow writes in each cycle of a transfer, and
                            the parameter check
``reset_core``              the core reset in mid-traffic and an access in the first cycle
                            after it
``reset_ring``              the ring reset in mid-traffic, an access in the first cycle after
                            it, and both resets in scan mode
``reset_xfer``              each reset at its minimum length in each ring cycle of a command
                            transfer, alone and together, from a random start
``depth_edge``              smoothing and blending with depth edges inside pixel pairs
``framing``                 misplaced and missing ``tlast`` on both inputs
==========================  ==================================================================

The sign-off command takes at most twelve runs, so the back-pressure case
follows the N = 1 case in one run. ``+test=backpressure`` runs it alone.

Bubbles under back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the sources always valid, an output stream may pause only while the
engine waits for input. The back-pressure case therefore runs each pass
that a single stream paces twice: alignment with k = 0 (the frame) and
smoothing (the map). With the sinks always ready the pacing stream moves
every cycle, and the testbench notes for each output beat how many pacing
beats had been taken when it appeared and how many cycles had passed since
the last of them. With the sinks on the pattern, a ready cycle after the
first beat of the pass that finds no beat is a bubble, and fails the run,
once the pacing stream has reached that count and its last beat is at least
that old. Every unit moves a beat per clock behind its skid buffer, so a beat
whose input is in by then must be at the port.

Passes that read both inputs are not judged. The DMA holds the frame to the
lead over the map, so beat counts of the frame no longer measure time there.

At the largest step 16 output pairs need 17 source words, so a pass paced by
the frame yields at most 16 beats in 17 cycles. The sinks take 17 in 18,
which is just faster. The engine runs short of input after every row that
needs two new source rows, and the stalls drift through every phase of the
resampler's gaps. With the mutant that makes the map update hold a beat one
cycle longer under back-pressure applied by hand to a copy of the RTL, the
case fails with two bubbles in the alignment pass.

Results
-------

The figures below come from the sign-off command's design, bench, coverage
and mutant groups (run ``bench-main``) on the RTL of commit fa5cd21 with the
back-pressure case in the ``n1`` run.

=====================================  ==========  ==========================
figure                                 bar         measured
=====================================  ==========  ==========================
pixels per 1000 cycles (workload)      1950        2000.0
simulation time of the twelve runs     40 s        4.8 s
line coverage                          90%         99.6% (1491 of 1497)
branch coverage                        90%         99.0% (601 of 607)
mutants caught, all modules            26 of 30    28 of 30
mutants caught, control logic          14 of 20    19 of 20
=====================================  ==========  ==========================

Known survivors and gaps
~~~~~~~~~~~~~~~~~~~~~~~~

Three mutants survive, and no run can fail them. Each was reproduced by
hand on a copy of the RTL. The sign-off command's proofs of the first and the
last do not finish within their time limit.

* ``fse_focus`` keeps ``active`` high after its pass. The flag only admits
  the aligned stream, and once the last score has left, the resampler has
  sent all R rows, so no beat is offered until the next pass start sets the
  flag anyway. In other passes the unit's clock is stopped and the aligned
  stream, where there is one, goes to the blending unit. A probe in a copy of
  the testbench saw no aligned beat offered to the idle unit in any of the
  twelve runs. The clock gate's enable comes from ``fse_ctrl``, not from this
  flag, so a check on the gates would not see it either, and the sign-off
  command keeps the testbench from reaching inside the design.
* The clock of ``u_gate_focus`` inverted. In zero-delay simulation the focus
  unit and its SRAMs then run on the falling edge of ``clk``. Each stream
  into and out of the unit ends in a skid buffer whose registered ready falls
  only after it has taken a beat, so both sides still agree on every
  transfer, and the scores reach the map update a cycle sooner. Port traces
  of ``n1``, ``stalls`` and ``backpressure`` hold the same beats in the same
  order as the unchanged design at other times. The specification fixes no
  latency, so static timing, not simulation, covers this.
* ``fse_smooth`` pops its input skid buffer outside the row state. The unit
  takes exactly R rows into the skid and the row state takes exactly R rows
  out, so the skid is empty in every other state, and popping an empty skid
  changes nothing. A probe saw the skid hold no beat outside the row state in
  any of the twelve runs.

Three branches are not reached by the cases: saturation of a blending sum at
2047, saturation of a composite pixel at 255, and an input runner-up above
half the best score. A legal sequence of passes never reaches the first two,
and the model's own checks cover them. The ``scan_mode`` bypass of the core
reset synchronizer is exercised, but a fault in it alone would not show at
the ports.

Own checks
----------

Each of these was seen to fail on a bad input, which its ``-bad`` target
keeps.

=======================  =====================================================  ===========================
check                    what it holds                                          targets
=======================  =====================================================  ===========================
model self-checks        the model against values worked out by hand            ``make model-check``
reset check              no control output unknown after reset, four-state,     ``make reset-x``,
                         on the RTL, the synthesized and the placed netlist     ``reset-x-synth``,
                                                                                ``reset-x-placed``
scan shift               every chain traced and shifted at its exact length     ``make scan-sim``
cell count               banned cells at most 2% of the cells at freeze         ``make cells FREEZE=1``
floorplan                utilization, keep-outs, pins, macro grid offsets,      ``make check-floorplan``
                         chains and layers
flow checks              constraints, placement, supplies, routing and slack    ``make check-flow``
                         against the pending list
clock report             SRAM clock pins within 0.5 ns of the flops' mean at    ``make clock-report``
                         ss, ff and tt; insertion delay and skew reported;      (``clock-report-bad``, also
                         on OpenROAD's extraction of the routed DEF; the        on a DEF that OpenROAD
                         frozen baseline's pins over the bound at ss shown as   cannot read, and on a
                         a listed miss (``signoff/pending``)                    listing without its row)
hand-off views           every view present, the shift models among them,       ``make handoff``,
                         agreeing with the netlist's ports, the die, the        ``make eco-handoff``,
                         corner order of its delays and the build's period      ``make fast-handoff``
ECO cells                no banned cell left in the ECO layout                  ``make eco-cells``
ECO clock report         the clock report's bounds on the ECO layout, with      ``make eco-clock-report``
                         the updated kit's views and extraction rules
grade clock report       ``clk`` skew at most 0.30 ns and SRAM clock pins       ``make fast-clock-report``
                         within 0.30 ns of the mean, on the updated kit; the    (``clock-report-bad``, also
                         gated tree's skew at every corner shown as a listed    on a listed skew)
                         miss (``signoff/pending``)
grade clock gates        every inferred gate's test input traced through        ``make fast-clock-gates``,
                         buffers or inverter pairs to ``scan_en``, every unit   ``clock-gates-bad``
                         gate's to ``scan_mode``
grade scan flush         every chain of the gated layout shifted at its exact   ``make fast-scan-sim``,
                         length with every gate's functional enable held low    ``fast-scan-sim-bad``
grade capture            one capture edge with ``scan_en`` low and every        ``make fast-scan-capture``,
                         enable held low: every flop behind an inferred gate    ``fast-scan-capture-bad``
                         keeps its shifted bit, and free flops capture
grade final scan         the flush and the capture again on the grade's final   ``make fast-scan-final``
                         netlist, with the gates' copies and the clock tree     (the same bad cases)
grade clock split        ``clk`` arrivals at ss and tt split by the gates on    ``make fast-clock-split``,
                         each register's path (inferred gate, unit gate), so    ``clock-split-bad``
                         that the tree's spread is told from the gates' delay;
                         fails on an unread table line or an unknown register
grade enable sets        the activity of every inferred gate on the workload    ``make fast-gating-sets``,
                         and each set's net saving, failing on an unread or     ``enable-sets-bad``
                         missing count
grade synthesis          the copy of the constraints leaves out exactly the     ``make fast-synth``,
constraints              six reset and crossing bounds                          ``gating-sdc-bad``
grade utilization        cell area over the placeable core after each stage,    ``make fast-utilization``,
                         at most 66% at the end                                 ``utilization-bad``
grade cells              no banned cell in the grade's layout                   ``make fast-cells``
                                                                                (``eco-cells-bad``)
release 1.0 layouts      the rebuilt baseline's and ECO's final DEFs equal      ``make release-defs``,
                         release 1.0's sums                                     ``release-defs-bad``
=======================  =====================================================  ===========================

The synthesized netlist is proved equal to the RTL (``make equiv``), and so
are the final netlists of the layout and of the ECO, with their scan chains
and ``scan_en`` held at 0 (``make equiv-layout``, ``make eco-equiv-layout``).
A copy of the layout's final netlist with one flop's data pin moved to its
neighbour's net failed the layout proof, which ended undecided after 867 s.

The grade's gated netlist is proved equal to the RTL with the synthesis's
hints and each clock gate compared as the enable of its flops
(``make fast-equiv``), and so is its layout netlist with ``scan_en`` held at
0 (``make fast-equiv-layout``). Without the hints the layout proof ended
undecided after 944 s (``tools/logs/fast-synth.log``). The capture run shows
an open gate only where its flops' data differ from the bits shifted in:
with every inferred gate's test input moved to ``scan_mode`` it caught 689
of the 722 gates of the netlist with every set gated, and missed 32 of the
33 gates of ``u_ring``, whose registers hold their own value while the inputs
idle. The scan flush and the capture hold the gates' enables low by setting
the cell model's internal enable net, so they rest on that net's name in the
kit's functional models.
