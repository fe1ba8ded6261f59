Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each row below is a fault
that they showed with a failing case. The plan was then changed as the fix
column says, and the last column names the testbench run (``+test=NAME`` of
``fse_tb``) or the layout run that covers the row. A second reading of the plan
later gave rows S1 to S4, a review of the plan for the 120 MHz grade gave
rows G1 to G5, a review of the grade's power recovery gave rows P1 to P5, and
a review of the grade's clock gating gave rows C1 to C5.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At f = 4095 the leading source word moves 254 words in 239 output
       pairs, so 15 pairs a row need two words from a one-read port. A row
       takes 271 cycles and the rate falls to about 1,902 pixels per 1000
       cycles.
     - serious
     - Each stored row is prefetched one word a cycle, in step with the
       input, into a 17-word window. The output trails the input by up to 17
       beats, and the saturated pairs at the row's end repay the double-word
       pairs. The goal is at least 1950.
     - ``workload`` (f = 0, 2000 and 4095, prints ``FIGURE
       pixels_per_kcycle``)
   * - R2
     - With d0 = 2.0 and d1 = 9.0 in one pair, Cb would come from slice 2 and
       Cr from slice 9, a colour in neither slice.
     - minor
     - Cb and Cr of a pair share one weight from the pair's mean depth.
     - ``depth_edge``, and the model's own checks
   * - R3
     - A queued command and later ring writes shared one shadow set, so a
       second command written during a pass ran with a changed set.
     - serious
     - A command write copies the shadow set into a transfer register that
       stays frozen until acknowledged, and each queue entry holds its own
       set. A command while the transfer register is busy is refused with
       ``overrun``.
     - ``queue`` (two commands during a pass, a third while the queue is
       full, a fourth refused, shadow writes in each cycle of a transfer)
   * - R4
     - The frame's lead over the map grows from 9 to about 137 rows at the
       largest step. A DMA that bounds it at 16 rows deadlocks near map row
       108, which a short stripe never shows.
     - serious
     - The specification gives the lead L(j), and the DMA must allow it. The
       testbench's DMA model holds the frame to exactly that bound.
     - ``lead`` (f = 4095, 160 rows, frame held at exactly L(j))
   * - R5
     - A ring reset during a command transfer neither reliably lost nor
       flagged the command, and cleared request flops while the core sampled
       them.
     - serious
     - The foreign reset reaches a domain only through a synchronizer, as a
       synchronous clear. A command is accepted when the core queues it, and
       a ring reset never cancels an accepted command. The core keeps the
       accepted count and sticky reset flags.
     - ``reset_xfer`` (each reset at its minimum length in each ring cycle
       of a transfer, alone and together, from a random start)
   * - R6
     - ``scan_en`` held constant in both modes leaves its paths untimed, and
       the ``constrained`` check fails on it.
     - serious
     - In ``shift`` only ``scan_mode`` is held. ``scan_en`` is a timed input
       with the 18 ns budget at 40 ns.
     - sign-off timing in mode ``shift``; the scan shift simulation
   * - R7
     - At ss, ``sdfxtp_1`` costs 0.72 ns of clock-to-output and 0.46 ns of
       setup, ``sedfxtp_1`` 0.90 and 0.92 ns. Six adder levels leave 40 ps
       with plain flops and miss by 0.58 ns with enable flops.
     - serious
     - Five adder levels (6.0 ns) a stage, and stalls through clock gates
       rather than enable flops on deep paths.
     - placed timing at ss with scan flops, gates, OCV and uncertainty (run
       records in ``runs/``)
   * - R8
     - Sized before scan and without corridors, the start is 58%, scan adds
       9 to 13%, and the final utilization near 75% is above the 68% that
       routed clean on this kit. Rows 3 to 5 hold 27% of the cells in 25% of
       the area.
     - serious
     - Starting utilization counts cells after the scan swap, taps included,
       over the core less macros, halos and corridors. Final near 62 to 65%.
       The map update moves beside row 6 if rows 3 to 5 run 5 points above
       average.
     - floorplan check (``make check-floorplan``), placement runs in
       ``runs/``
   * - R9
     - 60 um channels put macro top edges at steps of 2.1 um on the 6.9 um
       grid, so one row fell within 0.5 um of the 2.5 and 3.6 um offsets
       that overflowed on this kit.
     - serious
     - 64.8 um channels (pitch 462.3 um, 67 x 6.9 um), first top edge 0.8 to
       1.5 um above a grid line.
     - floorplan check (macro offsets), global route without overflow
   * - R10
     - A trial map of a smoothing-like kernel gave 19% banned cells, mostly
       mux4, which would use up most of the ECO's 5% allowance of moved
       cells.
     - serious
     - Banned instances at most 2% of the cells at RTL freeze, counted at
       every synthesis. If over budget, the mux4 family goes on the
       synthesis don't-use list first.
     - cell count after each synthesis (``make cells``), run records
   * - S1
     - A step of 1.0625 centred on column 1224 needs a start of 47.75
       columns in stripe 5 and -79.75 in stripe 0, while the plan cut
       stripes at a fixed pitch with a start near zero.
     - serious
     - The DMA starts each slice's window at the even column at or below the
       first output pixel's source coordinate, and the start register holds
       the remainder, below 2 pixels.
     - ``workload`` and ``stalls`` use starts across 0 to 2.0
   * - S2
     - A ring reset just before the core copies the transfer register could
       change its bits in the setup window, so a command ran with a mixed
       parameter set.
     - serious
     - Neither payload register has a reset, and the ring side reloads the
       transfer register only once the core has lowered its acknowledge.
     - ``reset_xfer`` checks every pass that runs against the set written
       with its command
   * - S3
     - The DMA and the engine could disagree on the number of source rows in
       a pass, so the next slice started two rows late.
     - serious
     - ``SRC_ROWS`` gives the exact count. The engine takes exactly that
       many rows, and a pass whose S is below py(R - 1) + 3 is dropped with
       the parameter flag.
     - every case sets S; ``queue`` runs a pass with S too small
   * - S4
     - Reissuing a blending pass that a core reset cut short adds its slice
       twice to rows already written back.
     - serious
     - After a core reset during a pass the host restarts the stripe from
       alignment pass 0, unless the pass wrote to a separate map buffer and
       its input is intact.
     - the specification, section Stripes and passes; ``reset_core``
   * - G1
     - The grade's bound on the crossings and resets is 8.33 ns in both
       modes, but both constraint files set ``set_max_delay 9.09``, so the
       shift mode would fail the bound although its crossing paths have
       5.8 ns of data, and the hand-off would give the top level a 9.09 ns
       clock.
     - serious
     - Both files take the ``clk`` period and the bound from one setting,
       ``FSE_CLK_PERIOD``, whose default stays 9.09 ns. The hand-off copies
       carry the build's value as a number.
     - ``signoff/fse_fast.toml`` groups sdc and exceptions in both modes;
       ``make fast-handoff``, whose check holds the copies to 8.33 ns
   * - G2
     - A ceiling on the insertion delay taken from the baseline (5.77 ns at
       ss) is already missed by the same tree on the updated kit (5.92 ns),
       and balancing the late gated branch raises the mean. The top level
       balances its streams to the block's mean arrival, so any change of
       latency moves the port budgets.
     - serious
     - No goal on the insertion delay. The skew goals stay (0.30 ns at ss,
       SRAM pins within 0.30 ns at every corner), and the integration notes
       give the grade's latencies beside the ECO database's.
     - ``make fast-clock-report`` at ss, tt and ff; the latency table of
       the integration notes
   * - G3
     - A new synthesis for 8.33 ns in the fixed outline adds area where the
       baseline already ends at 63.3%, against 68% as the last clean route
       on met1 to met4, and a first attempt that misses the clock would pass
       70%.
     - serious
     - The grade starts from the ECO's reference netlist at the baseline's
       synthesis aim. The utilization is recorded after every stage and must
       end at no more than 66%.
     - ``scripts/utilization.py`` in each run record of the grade
   * - G4
     - Making the grade a setting of the same flow edits files that every
       released stage reads by content, so the released builds are rebuilt,
       and their frozen-cell goal and record check then judge a rebuilt
       baseline.
     - serious
     - The grade's kit paths and clock balance stand in ``flow/fast/``,
       which only the grade reads. The shared scripts gain hooks that do
       nothing without the grade's settings, and a rebuild of the baseline
       and the ECO must give release 1.0's final DEFs byte for byte.
     - ``make release-defs`` against ``runs/release-1.0.md5``, in the
       release run
   * - G5
     - The ``tready`` inputs' 39 output-register enables keep 0 to 0.33 ns
       at 120 MHz before the raised capacitance, and moving the output
       registers to the east pins would put about 200 flops into the east
       macro channels, which have few horizontal tracks.
     - serious
     - The output registers stay at the east edge of the central channel,
       and the macro channels keep only the read-register strips, buffers
       and wires.
     - the grade's worst paths at ss from sign-off, with the ``tready``
       paths listed; the router's DRC and overflow
   * - P1
     - The builds' power is taken at different periods (ECO database
       162.9 mW at 9.09 ns, grade 172.9 mW at 8.33 ns), and 70 mW of each
       is the fixed 5 mW a SRAM. A breakdown in mW blames the layout for the
       clock rate, and levers sized against the grade's own excess (about
       1.5 mW) cannot reach 10 mW.
     - serious
     - The task is stated against the power outside the allowance and the
       SRAMs. Every breakdown also gives energy over the workload
       (``workload_energy_nj``), and each lever's expected saving is set
       against the 10 mW before it is tried.
     - ``make power-breakdown`` on the three release 1.1 builds
       (``runs/power-breakdown-1.1.rst``), and the same breakdown in every
       trial record of ``runs/fast-power.rst``
   * - P2
     - Fewer or smaller clock buffers run into the 150 ps clock pin slew
       limit at tt, which the flow and the clock report did not measure.
       Trial f5 of release 1.1 put 58 pins at 163 ps.
     - serious
     - The clock report measures the clock pin slew at every corner and
       fails the grade above 150 ps at tt. The new tree is designed to
       135 ps.
     - ``make fast-clock-report`` in every trial and in the release run,
       and sign-off's ``electrical`` and ``clocks`` checks
   * - P3
     - A skew goal of 0.27 ns fails release 1.1's own layout (0.299 ns), so
       the fallback of keeping the best layout that signs off would have
       none, and 0.03 ns cannot absorb the 0.13 ns that single changes moved
       the skew.
     - serious
     - The goal stays 0.30 ns, and 0.27 ns is the tree's design aim. The
       clock report runs after every change, sizing included.
     - ``make fast-clock-report`` in every trial and in the release run
   * - P4
     - Post-route downsizing sees the nets held by case analysis
       (``scan_mode``, ``scan_en``) as unconstrained and shrinks their
       drivers first, which gave 1.8 ns of slew in release 1.1's trial f7. A
       check against the bare 0.75 ns limit drops the 20% slew margin, smaller
       drivers after the last antenna repair may leave antenna violations,
       and a clock gate copy adds a load to the held ``scan_mode`` net.
     - serious
     - Downsizing runs before the routed slew repair, times both modes with
       the held inputs freed, leaves held, don't-touch, clock and
       ``scan_en`` nets alone and keeps the 0.60 ns routed slew aim. The
       antenna repair and check and the clock report run after it.
     - sign-off's ``electrical`` and ``antenna`` checks on the recovered
       layout, and the slew of the ``scan_mode`` and ``scan_en`` nets in the
       trial record
   * - P5
     - A guide that moves the focus unit's 5 x 5 sum to rows 4 and 5 takes
       the rows of the control, the ring node and the output registers,
       whose ``m_pix_tready`` path is the grade's worst. Trial f3 of release
       1.1 showed the same.
     - serious
     - A guide is judged on the whole design at placement (worst and total
       slack, the port paths, the cells outside the units), and no guide's
       region takes the output register strip or the control.
     - the placement record of each guide trial in ``runs/fast-power.rst``
   * - C1
     - The grade's synthesis keeps every register for the proofs, and a
       kept register keeps its enable's multiplexer, so turning gating on
       alone gives no gate. Freeing the registers lets some be dropped or
       joined, which sign-off's ``rtl`` check may not follow, and the
       synthesis script is an input of the baseline's and the ECO's
       netlists.
     - serious
     - The gating settings stand in a file that only the grade's synthesis
       reads. Registers are kept by name without keeping every one, the
       register record lists what went, and a module that ``rtl`` cannot
       follow would be listed as retimed with the proof as its reason.
     - the gated synthesis log (``tools/logs/fast-synth.log``),
       ``make fast-equiv`` with the hints, sign-off's ``equiv`` and
       ``rtl`` on the grade, ``make release-defs``
   * - C2
     - Unless a cell is named the synthesis picks ``dlclkp``, which has no
       test input, and a named ``sdlclkp`` gets its test input tied. Flops
       behind a closed gate then do not shift, which only the project's own
       scan flush would show.
     - serious
     - ``sdlclkp_4`` is named, and the scan stage joins every inferred
       gate's test input to the ``scan_en`` tree before the tree is built.
       A netlist check fails on a tied, open, inverted or other test input.
     - ``make fast-clock-gates`` and ``make clock-gates-bad``; the scan
       flush with every functional enable held low (``make fast-scan-sim``
       and ``make fast-scan-sim-bad``), also on the final netlist with the
       gates' copies (``make fast-scan-final``)
   * - C3
     - With the test input on ``scan_mode``, the layout proof (which holds
       only ``scan_en`` at 0) fails on the gated registers, and in capture
       every inferred gate stays open, so no pattern tests the enable
       logic.
     - serious
     - The inferred gates' test input is ``scan_en``, the unit gates keep
       ``scan_mode``, and the specification's modes section says so.
     - ``make fast-equiv-layout``; the capture run with every enable low
       (``make fast-scan-capture`` and ``make fast-scan-capture-bad``, and
       ``make fast-scan-final`` on the final netlist)
   * - C4
     - A gate cannot take a leaf buffer's place at the sizes planned:
       ``sdlclkp_4`` reaches the 150 ps slew at tt near 47 fF, gated leaves
       arrive late against a skew of 0.290 ns, and each gate costs about one
       flop clock pin an edge, so many small gates spend much of the gross
       saving.
     - serious
     - Sets are bounded in bits per gate, and the layout copies a gate for
       each part of its flops within a span. The saving is reckoned net of
       the gates for each set on the workload, and the sets that do not pay
       are left ungated. A trial through the tree with a power run shows the
       net saving before routing is judged.
     - ``runs/fast-gating-sets.rst``; the trials and breakdowns with gates
       as their own part in ``runs/fast-gating.rst``; the grade's clock
       report (slew at tt, skew at ss) and its split by the gates on each
       path (``make fast-clock-split``, ``clock-split-bad``)
   * - C5
     - The routed balance times neither hold nor the gating checks, and the
       route stage's repairs time the layout tool's extraction. Sizing a
       gate moves its own enable's check and its flops' hold.
     - serious
     - Every routed step times OpenROAD's extraction. The balance sizes
       gates only within the kit's gate sizes, times setup, the gating
       checks and hold at ff with every step and routed pass, and takes
       back a pass that leaves any under the margins.
     - the balance's log per pass; trial c1 on release 1.3's netlist in
       ``runs/fast-gating.rst``; sign-off's ``slack`` with the five worst
       gating checks in the release record

Minor points taken into the plan: the runner-up code is the best code without
its lowest bit, so a demoted best keeps its order; each stripe has a
52-column halo on both sides, which the DMA replicates outside the frame; a
skid buffer registers the stall at each unit boundary; the ring passes each
byte through two register stages, at the north and south edges; each 64-bit
map stream's pins are spread over two channels; and the macro read leaves
3.3 ns rather than 3.5 ns.
