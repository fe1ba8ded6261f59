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

The sign-off command runs the twelve runs in Verilator (``make bench``). They
take about 20 s together.

==========================  ==================================================================
run                         what it covers
==========================  ==================================================================
``workload``                N = 3 with steps of 0, 2000 and 4095, sources always valid and
                            sinks always ready; prints ``FIGURE pixels_per_kcycle`` (the
                            stream that paces each pass, summed over the passes) and fails
                            below 1950
``stalls``                  random gaps on every input and back-pressure on every output
``n1``, ``n32``             N = 1 and N = 32 on short stripes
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

Results
-------

The figures below come from the sign-off command's bench, coverage and
mutant groups on the RTL and testbench of commit d5c264b.

=====================================  ==========  ==========================
figure                                 bar         measured
=====================================  ==========  ==========================
pixels per 1000 cycles (workload)      1950        2000.0
line coverage                          90%         99.6% (1491 of 1497)
branch coverage                        90%         99.0% (601 of 607)
mutants caught, all modules            26 of 30    28 of 30
mutants caught, control logic          14 of 20    18 of 20
=====================================  ==========  ==========================

Known survivors and gaps
~~~~~~~~~~~~~~~~~~~~~~~~

Four mutants survive. Each was reproduced by hand and its port traces were
compared cycle by cycle with the unchanged design over all twelve runs.

* ``fse_focus`` keeps ``active`` high after its pass. Nothing changes at the
  ports, because the resampler has no beat left to offer and the next pass
  start sets the flag anyway.
* The clock of ``u_gate_focus`` inverted. The aligned stream moves half a
  cycle earlier with the same beats and order, and the specification fixes no
  latency. Static timing, not simulation, covers this.
* ``fse_smooth`` pops its input skid buffer outside the row state, where the
  buffer is always empty.
* ``fse_mapupd`` holds a beat one cycle longer under back-pressure. Data and
  order are unchanged.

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
reset check              no control output unknown after reset, four-state,      ``make reset-x``,
                         on the RTL, the synthesized and the placed netlist     ``reset-x-synth``,
                                                                                ``reset-x-placed``
scan shift               every chain traced and shifted at its exact length     ``make scan-sim``
cell count               banned cells at most 2% of the cells at freeze         ``make cells FREEZE=1``
floorplan                utilization, keep-outs, pins, macro grid offsets,      ``make check-floorplan``
                         chains and layers
flow checks              constraints, placement, supplies, routing and slack    ``make check-flow``
                         against the pending list
clock report             SRAM clock pins within 0.5 ns of the flops' mean at    ``make clock-report``
                         ss, ff and tt; insertion delay and skew reported
hand-off views           every view present, agreeing with the netlist's        ``make handoff``
                         ports, the die and the corner order of its delays
=======================  =====================================================  ===========================
