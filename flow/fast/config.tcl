# 120 MHz grade settings

# Updated kit
set kit_dir [setting LAYOUT_KIT_DIR $root_dir/build/eco/kit]
set tech_lef $kit_dir/sky130_fd_sc_hd__nom.tlef
set slow_lib $kit_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $kit_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules(slow) $kit_dir/rules.openrcx.sky130A.max.calibre
set rc_rules(fast) $kit_dir/rules.openrcx.sky130A.min.calibre

# Outline
# Keep the die of the 110 MHz grade, since the grade drops into its place in the top level. The core was sized for
# the 110 MHz netlist at 55%, so the grade's smaller gated netlist starts below that.
set outline_frozen 1
# A little over the edge, so that the core's snapping to whole sites and rows keeps it.
set die_width 1197.841
set die_height 3593.121

# Clock gates
# Set each inferred gate among its flops to drive them directly, so that its net switches only when it
# opens. The tree builder would put a buffer below each gate and pad every other branch to match. A gate
# whose flops lie too far apart is copied, one copy for each part of them. A part's span, with 7.6 um for each
# flop, is at most 143 um. The routed slews of trial cg5 at tt fit 32 ps, 4.4 ps a flop and 0.58 ps a micron of
# span, which puts such a part at 0.115 ns, 20 ps under the aim of 0.135 ns.
set cts_gate_placement $flow_dir/fast/clock_gates.tcl
set clock_gate_span 143
set clock_gate_flop_length 7.6

# Clock tree
# Bound the way between two cells of the tree. Unbounded, the latest registers of trial cg10 hung 700 um and two hops
# of 0.6 to 0.7 ns from the middle, where the routed wires depart most from the tree builder's estimate, and the
# routed skew at ss was 0.727 ns. At 400 um it was 0.516 ns at the same insertion delay, with every SRAM clock pin
# within +0.174 ns of the mean (trial ct2); at 200 um the tree grew to 26 levels and 8 ns, and setup failed (ct1).
set cts_buffer_distance [setting LAYOUT_CTS_BUFFER_DISTANCE 400]

# Routed timing repair
# Repair setup at ss and hold at ff after detailed routing on OpenROAD's extraction, which sign-off runs, in place of
# the layout tool's rounds on its own extraction, which read long clock wires fast (clk skew 0.339 ns against
# 0.518 ns on OpenROAD's in the release 1.2 run). Each round extracts both corners, repairs, and routes the changed
# nets again. Three rounds, because on the release 1.3 grade the first round's routing took setup at ss from 0.123
# to -0.597 ns, and the next two brought it to 0.172 ns with hold at 0.151 ns.
set routed_timing_repair $flow_dir/fast/routed_timing.tcl
set routed_timing_rounds 3
# Repair hold to 0.20 ns, 50 ps over the flow's hold margin that the balance keeps. At the margin itself the balance
# refused 34 of 49 steps on hold at ff on the release 1.3 grade. In trial cg8 the repair ended at 0.197 ns in func,
# but the balance still started at 0.146 ns over both modes. A trial may give another aim (FAST_ROUTED_HOLD_AIM).
set routed_hold_aim [setting FAST_ROUTED_HOLD_AIM 0.20]

# Routed slew repair
# Both modes hold scan_mode by case analysis, so the repairs see no slew on its net, and at 8.33 ns they rebuffered
# it with a chain of inv_1 that reached 1.8 ns of slew at ss. The antenna stage resizes the drivers of such nets
# on the routed layout.
set routed_slew_repair $flow_dir/fast/slew_repair.tcl
set routed_slew_limit 0.60
set routed_slew_held_ports {scan_mode 0 scan_en 0}

# Routed clock balance
# Size the clock cells of clk on the routed wires as sign-off's extractor reads them, since the tree's own balance on
# placement wires left a skew of 0.35 ns at ss once routed (0.52 ns on sign-off's extraction in the release 1.2 run).
# Each pass extracts, sizes and routes the changed nets again, until the spread is within the aim. A pass ends after
# a number of trials, since each trial times the whole tree again (about a second). The arrivals carry
# the flow's 5% late derate, so an aim of 0.28 ns is about 0.27 ns plain.
set routed_clock_balance $flow_dir/fast/clock_balance.tcl
set clock_balance_sizes {sky130_fd_sc_hd__clkbuf_ {1 2 4 8 16} sky130_fd_sc_hd__sdlclkp_ {1 2 4}}
set clock_balance_delays {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1}
set clock_balance_rounds 4
set clock_balance_passes 5
set clock_balance_trials 400
set clock_balance_aim 0.28
set clock_balance_window 0.05
set clock_balance_slew 0.22
set clock_balance_most_pins 1500
# A routed pass may leave a check that stood under its margin before the balance up to 5 ps lower, because routing
# the changed nets again moves slacks that the steps were timed on. On the release 1.3 grade a pass of 14 steps,
# each kept at hold 0.150 ns or more at ff, came out at 0.148 ns once routed.
set clock_balance_tolerance 0.005
# Keep setup at ss 50 ps clear in the balance. It times sign-off's extraction, so the routed margin of 0.2 ns,
# which covers the layout tool's extraction reading 0.2 ns better than sign-off, does not apply.
set clock_balance_setup_margin 0.05
