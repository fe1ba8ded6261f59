# 120 MHz speed grade

FAST_DIR := build/fast
FAST_PERIOD := 8.33
FAST_NETLIST := $(FAST_SYNTH_DIR)/fse_top.v
FAST_FILES := flow/fast/config.tcl flow/fast/clock_gates.tcl flow/fast/slew_repair.tcl flow/fast/clock_balance.tcl flow/fast/openrcx.tcl flow/fast/reroute.tcl flow/fast/routed_timing.tcl flow/openrcx.tcl
fast_settings := LAYOUT_DIR=$(FAST_DIR) LAYOUT_NETLIST=$(FAST_NETLIST) LAYOUT_KIT_DIR=$(ECO_KIT_DIR) \
  LAYOUT_GRADE_CONFIG=flow/fast/config.tcl LAYOUT_GRADE_FILES='$(FAST_FILES)' FSE_CLK_PERIOD=$(FAST_PERIOD)

.PHONY: fast fast-place fast-cts fast-route fast-early fast-floorplan fast-clock-report fast-clock-split clock-split-bad fast-clock-probe fast-handoff fast-utilization fast-cells utilization-bad signoff-fast

# Build the grade's layout from the ECO's reference netlist on the updated kit
fast-place: $(eco_kit) $(FAST_NETLIST)
	$(MAKE) $(fast_settings) place
fast-cts: $(eco_kit) $(FAST_NETLIST)
	$(MAKE) $(fast_settings) cts
fast-route: $(eco_kit) $(FAST_NETLIST)
	$(MAKE) $(fast_settings) route
fast: $(eco_kit) $(FAST_NETLIST)
	$(MAKE) $(fast_settings) final

# Hold the grade's placement to the floorplan and scan targets
fast-floorplan: fast-place
	$(MAKE) $(fast_settings) check-floorplan

# Judge the grade's placed constraints and taps
fast-early: fast-place
	signoff run signoff/fse_fast.toml --early $(FAST_DIR)/4_place.def --out $(SIGNOFF_OUT)/fast-early

# Measure the grade's clock trees on the updated kit at every corner, against the grade's skew goals and the clock pin slew limit at tt.
# The skew and the SRAM clock pin offsets at ss that the gated tree misses are listed misses (signoff/pending).
FAST_MAX_SKEW := 0.30
FAST_MAX_MACRO_OFFSET := 0.30
FAST_MAX_PIN_SLEW := 0.150
FAST_PIN_SLEW_AIM := 0.135
fast-clock-report: fast
	FSE_CLK_PERIOD=$(FAST_PERIOD) python3 scripts/clock_report.py --tool '$(clock_report_tool)' --layout-dir $(FAST_DIR) --kit-dir $(ECO_KIT_DIR) \
	  --extract-def $(FAST_DIR)/final.def \
	  --listed-skew fse_fast_clock_skew slow --listed-skew fse_fast_clock_skew typical --listed-skew fse_fast_clock_skew fast \
	  --max-skew $(FAST_MAX_SKEW) --max-macro-offset $(FAST_MAX_MACRO_OFFSET) --max-pin-slew $(FAST_MAX_PIN_SLEW) --pin-slew-aim $(FAST_PIN_SLEW_AIM) \
	  --out $(FAST_DIR)/clock_report

# Split the clock report's register arrivals of clk at ss and tt by the clock gates on each register's path, so that
# the tree's own spread can be told from the gates' delay (run after fast-clock-report, whose tables it reads)
fast-clock-split:
	@for corner in slow typical; do test -f $(FAST_DIR)/clock_report/$$corner.tsv || \
	  { echo "fast-clock-split: FAIL, no $(FAST_DIR)/clock_report/$$corner.tsv; run make fast-clock-report"; exit 1; }; done
	python3 scripts/clock_split.py --netlist $(FAST_DIR)/final.v --table $(FAST_DIR)/clock_report/slow.tsv
	python3 scripts/clock_split.py --netlist $(FAST_DIR)/final.v --table $(FAST_DIR)/clock_report/typical.tsv

# Show that the split reads a small tree right and fails on a cut line and on a register that the netlist lacks
split_cases := tests/cases/clock_split_bad
clock-split-bad:
	@mkdir -p build
	@python3 scripts/clock_split.py --netlist $(split_cases)/netlist.v --table $(split_cases)/good.tsv > build/clock_split_good.txt || \
	  { cat build/clock_split_good.txt; echo "clock-split-bad: the good case failed"; exit 1; }
	@grep -q '^behind an inferred gate, below a unit gate  *1  *+0.250 ' build/clock_split_good.txt && \
	  grep -q '^no inferred gate, no unit gate  *1  *-0.250 ' build/clock_split_good.txt || \
	  { cat build/clock_split_good.txt; echo "clock-split-bad: the good case was split wrongly"; exit 1; }
	@for case in short_line unknown_register; do \
	  python3 scripts/clock_split.py --netlist $(split_cases)/netlist.v --table $(split_cases)/$$case.tsv; status=$$?; \
	  if [ $$status -ne 2 ]; then echo "clock-split-bad: $$case ended with $$status, not 2"; exit 1; fi; done
	@echo "clock-split-bad: the split read the small tree right and failed on both bad tables as it must"

# Probe the layout tool's own routed clock tree repair on the grade's final layout, judged by timing and by skew
# alone, in a folder of its own; the grade keeps its layout
PROBE_DIR := build/fast-clock-probe
fast-clock-probe:
	@test -f $(FAST_DIR)/final.odb || { echo "fast-clock-probe: FAIL, no $(FAST_DIR)/final.odb"; exit 1; }
	mkdir -p $(PROBE_DIR)/reports
	ln -sfn $(abspath $(FAST_DIR))/views $(PROBE_DIR)/views
	ln -sfn $(abspath $(FAST_DIR))/final.odb $(PROBE_DIR)/final.odb
	for timing in timing no_timing; do \
	  $(fast_settings) LAYOUT_DIR=$(PROBE_DIR) PROBE_TIMING=$$timing \
	    $(call layout_run,$(PROBE_DIR)/$$timing.log,flow/fast/clock_repair_probe.tcl) > /dev/null || exit 1; \
	  grep '^clock repair probe:\|^  [0-9.]* ns at \|CTS-09' $(PROBE_DIR)/$$timing.log; \
	done

# Write the grade's views for chip integration on the updated kit, and check them
fast-handoff: fast
	$(MAKE) $(fast_settings) HANDOFF_DIR=$(FAST_DIR)/handoff HANDOFF_KIT_DIR=$(ECO_KIT_DIR) handoff

# Judge the grade on the updated kit
signoff-fast: fast
	signoff run signoff/fse_fast.toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/fast

# Record the grade's utilization after every stage, and hold the last to 66%
FAST_MAX_UTILIZATION := 66
fast-utilization: fast
	LAYOUT_DIR=$(FAST_DIR) LAYOUT_GRADE_CONFIG=flow/fast/config.tcl LAYOUT_KIT_DIR=$(ECO_KIT_DIR) python3 scripts/utilization.py \
	  $(addprefix $(FAST_DIR)/,3_pdn.def 4_place.def 5_cts.def 6_route.def 6_antenna.def final.def) --max $(FAST_MAX_UTILIZATION)

# Hold the grade's layout to no cell that the updated kit bans, as eco-cells does the ECO's
# (eco-cells-bad shows the count failing on banned cells)
fast-cells: fast
	python3 scripts/count_cells.py --freeze --limit 0 $(FAST_DIR)/final.def

# Show that the utilization bound fails on an over-full layout
utilization-bad:
	@if python3 scripts/utilization.py tests/cases/utilization_bad/over.def --max $(FAST_MAX_UTILIZATION); \
	then echo "utilization-bad: the bound passed an over-full layout"; exit 1; \
	else echo "utilization-bad: the bound failed as it must"; fi

.PHONY: fast-clock-gates clock-gates-bad

# Trace the test input of every clock gate in the grade's layout to scan_mode or scan_en
CLOCK_GATE_NETLIST ?= $(FAST_DIR)/final.v
fast-clock-gates:
	python3 scripts/check_clock_gates.py $(CLOCK_GATE_NETLIST)

# Show that the trace passes the small gated netlist and fails on each faulty test input for its own reason
CLOCK_GATES_DIR := build/gate-test/clock_gates
clock_gates_cases := tests/cases/clock_gates_bad
clock-gates-bad:
	@mkdir -p $(CLOCK_GATES_DIR)
	@python3 scripts/check_clock_gates.py tests/cases/scan_gated/stitched.v > $(CLOCK_GATES_DIR)/good.log || \
	  { cat $(CLOCK_GATES_DIR)/good.log; echo "clock-gates-bad: the check failed a good netlist"; exit 1; }
	@for netlist in tied open other_net inverted; do \
	  log=$(CLOCK_GATES_DIR)/$$netlist.log; \
	  if python3 scripts/check_clock_gates.py $(clock_gates_cases)/$$netlist.v > $$log; then \
	    cat $$log; echo "clock-gates-bad: the check passed $$netlist.v"; exit 1; fi; \
	  grep "^$$netlist.v " $(clock_gates_cases)/expected.txt | cut -d ' ' -f 2- | while read -r line; do \
	    grep -qF "clock-gates: $$line" $$log || { cat $$log; echo "clock-gates-bad: $$netlist.v did not print: $$line"; exit 1; }; \
	  done || exit 1; \
	  echo "clock-gates-bad: $$netlist.v failed as expected, $$(tail -n 1 $$log | cut -d ' ' -f 2-)"; \
	done
	@echo "clock-gates-bad: the check passed the good netlist and failed on each fault as it must"

# Report the five worst clock-gating checks of the grade's signed-off layout, setup at ss and hold at ff, on
# sign-off's own database and parasitics, since sign-off's timing reports group them with the flops' paths
GATING_SIGNOFF ?= $(SIGNOFF_OUT)/fast
.PHONY: fast-gating-checks
fast-gating-checks:
	@mkdir -p $(FAST_DIR)/reports
	for check in ss_100C_1v60:setup ff_n40C_1v95:hold; do corner=$${check%%:*}; \
	  GATING_CORNER=$$corner GATING_CHECK=$${check##*:} GATING_ODB=$(GATING_SIGNOFF)/layout/final.odb \
	  GATING_SPEF=$(GATING_SIGNOFF)/parasitics/$$corner.spef GATING_SDC=constraints/fse_func.sdc FSE_CLK_PERIOD=$(FAST_PERIOD) \
	  GATING_LIBS="$(ECO_KIT_DIR)/sky130_fd_sc_hd__$$corner.lib $(KIT_LIBS)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
	  openroad -exit -no_splash -threads 4 -log $(FAST_DIR)/reports/gating_checks_$$corner.log scripts/gating_checks.tcl \
	  > $(FAST_DIR)/reports/gating_checks_$$corner.txt || exit 1; done
	grep -h -A9 'group clk' $(FAST_DIR)/reports/gating_checks_*.txt
