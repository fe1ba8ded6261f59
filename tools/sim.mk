# Simulator command lines for the reset and scan checks

SIM_THREADS ?= 4
SIM_KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_SRAM_MODEL := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
sim_run = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps

# Kit cells in their functional form.
# Flops get a unit delay, so that a clock that passes more buffers than its neighbour's cannot race its data.
sim_cells = -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify -v $(SIM_KIT_MODELS)/primitives.v -v $(SIM_KIT_MODELS)/sky130_fd_sc_hd.v

PLACED_NETLIST ?= $(LAYOUT_DIR)/4_place.v
SCAN_CHAIN_REPORT ?= $(LAYOUT_DIR)/reports/scan_chains.rpt
RESET_X_DIR := build/reset_x
SCAN_SIM_DIR := build/scan_sim
reset_x_run = $(sim_run) $(sim_cells) $(SIM_SRAM_MODEL) tb/reset_x_tb.sv --top reset_x_tb
scan_sim_run = python3 scripts/scan_sim.py --simulator '$(sim_run) $(sim_cells) -f {files} --top {top} {args}'
scan_cases := tests/cases/scan_small

# Refuse a netlist that is missing or older than the placed database
define placed_netlist_check
	@test -f $(PLACED_NETLIST) || { echo "$(1): FAIL, no netlist $(PLACED_NETLIST)"; exit 1; }
	@test ! $(LAYOUT_DIR)/4_place.odb -nt $(PLACED_NETLIST) || \
	  { echo "$(1): FAIL, $(PLACED_NETLIST) is older than the placed database"; exit 1; }
endef

.PHONY: reset-x reset-x-bad reset-x-synth reset-x-placed scan-sim scan-sim-small scan-sim-bad

# Check the control outputs of the RTL after both resets from an unknown start
reset-x:
	@mkdir -p $(RESET_X_DIR)
	bash -o pipefail -c '$(reset_x_run) -f rtl/files.f 2>&1 | tee $(RESET_X_DIR)/rtl.log'
	grep -q '^reset-x: PASS' $(RESET_X_DIR)/rtl.log

# Show that the check fails when the resets are never asserted
reset-x-bad:
	@mkdir -p $(RESET_X_DIR)
	@if bash -o pipefail -c '$(reset_x_run) -f rtl/files.f +skip_reset 2>&1 | tee $(RESET_X_DIR)/bad.log'; \
	then echo "reset-x-bad: the check passed without a reset"; exit 1; fi
	@grep -q '^reset-x: .* is x, unknown' $(RESET_X_DIR)/bad.log || \
	  { echo "reset-x-bad: the check failed, but not on an unknown output"; exit 1; }
	@echo "reset-x-bad: the check failed as it must"

# Check the same outputs on the synthesized netlist, where an unknown reset is not read as released
reset-x-synth: $(SYNTH_NETLIST)
	@mkdir -p $(RESET_X_DIR)
	bash -o pipefail -c '$(reset_x_run) $(SYNTH_NETLIST) 2>&1 | tee $(RESET_X_DIR)/synth.log'
	grep -q '^reset-x: PASS' $(RESET_X_DIR)/synth.log

# Check them on the placed netlist, where the chains drive scan_out
reset-x-placed: $(LAYOUT_DIR)/4_place.odb
	$(call placed_netlist_check,reset-x-placed)
	@mkdir -p $(RESET_X_DIR)
	bash -o pipefail -c '$(reset_x_run) $(PLACED_NETLIST) 2>&1 | tee $(RESET_X_DIR)/placed.log'
	grep -q '^reset-x: PASS' $(RESET_X_DIR)/placed.log

# Shift every chain of the placed netlist
scan-sim: $(LAYOUT_DIR)/4_place.odb
	$(call placed_netlist_check,scan-sim)
	$(scan_sim_run) --netlist $(PLACED_NETLIST) --chain-report $(SCAN_CHAIN_REPORT) --work $(SCAN_SIM_DIR)/placed

# Shift the chains of the small stitched case
scan-sim-small:
	$(scan_sim_run) --netlist $(scan_cases)/stitched.v --work $(SCAN_SIM_DIR)/small

# Show that the check fails on a cut chain and on a clock gate held off
scan-sim-bad:
	@mkdir -p $(SCAN_SIM_DIR)
	@set -o pipefail; if $(scan_sim_run) --netlist $(scan_cases)/broken.v --work $(SCAN_SIM_DIR)/broken \
	  | tee $(SCAN_SIM_DIR)/broken.log; then echo "scan-sim-bad: the check passed a cut chain"; exit 1; fi
	@grep -q 'chain 5 cannot be traced' $(SCAN_SIM_DIR)/broken.log || \
	  { echo "scan-sim-bad: the cut chain failed for another reason"; exit 1; }
	@set -o pipefail; if $(scan_sim_run) --netlist $(scan_cases)/clock_gate_off.v --work $(SCAN_SIM_DIR)/clock_gate_off \
	  | tee $(SCAN_SIM_DIR)/clock_gate_off.log; then echo "scan-sim-bad: the check passed a clock gate held off"; exit 1; fi
	@grep -q 'wrong or unknown bits on chains \[2\]' $(SCAN_SIM_DIR)/clock_gate_off.log || \
	  { echo "scan-sim-bad: the held clock gate failed for another reason"; exit 1; }
	@echo "scan-sim-bad: the check failed on both broken netlists as it must"

# Scan flush and capture of the 120 MHz grade's gated layout, with the functional enable of every clock gate held low
GATED_SCAN_NETLIST ?= $(FAST_DIR)/4_place.v
GATED_SCAN_REPORT ?= $(FAST_DIR)/reports/scan_chains.rpt
GATED_SCAN_DIR := build/gate-test
gated_cases := tests/cases/scan_gated

.PHONY: fast-scan-sim fast-scan-capture fast-scan-final scan-gated-small fast-scan-sim-bad fast-scan-capture-bad

# Refuse a gated netlist that is missing or older than its placed database
define gated_netlist_check
	@test -f $(GATED_SCAN_NETLIST) || { echo "$(1): FAIL, no netlist $(GATED_SCAN_NETLIST)"; exit 1; }
	@test ! $(dir $(GATED_SCAN_NETLIST))4_place.odb -nt $(GATED_SCAN_NETLIST) || \
	  { echo "$(1): FAIL, $(GATED_SCAN_NETLIST) is older than the placed database"; exit 1; }
endef

# Shift every chain of the grade's placed netlist, so that the gates open only through their test inputs
fast-scan-sim:
	$(call gated_netlist_check,fast-scan-sim)
	$(scan_sim_run) --hold-gates --netlist $(GATED_SCAN_NETLIST) --chain-report $(GATED_SCAN_REPORT) \
	  --work $(GATED_SCAN_DIR)/flush

# Load a random pattern, capture one edge with scan_en low, and unload it
fast-scan-capture:
	$(call gated_netlist_check,fast-scan-capture)
	$(scan_sim_run) --capture --netlist $(GATED_SCAN_NETLIST) --chain-report $(GATED_SCAN_REPORT) \
	  --work $(GATED_SCAN_DIR)/capture

# Shift and capture again on the grade's final netlist, with the gates' copies and the clock tree that the
# layout added after placement
GATED_FINAL_NETLIST ?= $(FAST_DIR)/final.v
fast-scan-final:
	@test -f $(GATED_FINAL_NETLIST) || { echo "fast-scan-final: FAIL, no netlist $(GATED_FINAL_NETLIST)"; exit 1; }
	@test ! $(dir $(GATED_FINAL_NETLIST))final.odb -nt $(GATED_FINAL_NETLIST) || \
	  { echo "fast-scan-final: FAIL, $(GATED_FINAL_NETLIST) is older than the final database"; exit 1; }
	$(scan_sim_run) --hold-gates --netlist $(GATED_FINAL_NETLIST) --chain-report $(GATED_SCAN_REPORT) \
	  --work $(GATED_SCAN_DIR)/final_flush
	$(scan_sim_run) --capture --netlist $(GATED_FINAL_NETLIST) --chain-report $(GATED_SCAN_REPORT) \
	  --work $(GATED_SCAN_DIR)/final_capture

# Shift and capture the small gated case
scan-gated-small:
	$(scan_sim_run) --hold-gates --netlist $(gated_cases)/stitched.v --work $(GATED_SCAN_DIR)/small_flush
	$(scan_sim_run) --capture --netlist $(gated_cases)/stitched.v --work $(GATED_SCAN_DIR)/small_capture

# Show that the held shift fails on an inferred gate whose test input is tied low
fast-scan-sim-bad: scan-gated-small
	@set -o pipefail; if $(scan_sim_run) --hold-gates --netlist $(gated_cases)/sce_tied.v --work $(GATED_SCAN_DIR)/sce_tied \
	  | tee $(GATED_SCAN_DIR)/sce_tied.log; then echo "fast-scan-sim-bad: the shift passed a gate tied off"; exit 1; fi
	@grep -q 'FAIL, .*wrong or unknown bits on chains \[1\]$$' $(GATED_SCAN_DIR)/sce_tied.log || \
	  { echo "fast-scan-sim-bad: the tied gate failed for another reason"; exit 1; }
	@echo "fast-scan-sim-bad: the shift failed on the tied gate as it must"

# Show that the capture fails on an inferred gate whose test input is scan_mode, which holds it open
fast-scan-capture-bad: scan-gated-small
	@set -o pipefail; if $(scan_sim_run) --capture --netlist $(gated_cases)/sce_on_scan_mode.v \
	  --work $(GATED_SCAN_DIR)/sce_on_scan_mode | tee $(GATED_SCAN_DIR)/sce_on_scan_mode.log; \
	  then echo "fast-scan-capture-bad: the capture passed a gate held open"; exit 1; fi
	@grep -q 'FAIL, .*flops behind inferred gates changed or unknown after capture on chains \[2\]$$' \
	  $(GATED_SCAN_DIR)/sce_on_scan_mode.log || \
	  { echo "fast-scan-capture-bad: the open gate failed for another reason"; exit 1; }
	@echo "fast-scan-capture-bad: the capture failed on the open gate as it must"

# Clock and load rates of the grade's inferred clock gates on the sign-off workload, and what each set saves
GATING_NETLIST ?= build/fast-synth/fse_top.v
GATING_SETS_DIR ?= build/gating-sets
GATING_WORKLOAD := +test=workload +period_ns=8.33
# Leave the stream outputs' data registers ungated, since a gate's delay took the release 1.4 run's m_pix_tdata
# registers 0.511 ns after the clk mean at ss, over sign-off's 0.5 ns port skew bound
GATING_PORT_REGISTERS := u_stream_out/m_pix_tdata u_stream_out/m_map_tdata
gating_bench = $(GATING_SETS_DIR)/obj/fse_tb_gates
# Verilator skips specify blocks by itself and refuses -nospecify
gating_cells = $(filter-out -nospecify,$(sim_cells))
gating_cases := tests/cases/enable_sets_bad
enable_sets_run = python3 scripts/enable_sets.py

.PHONY: fast-gating-sets enable-sets-bad

# Count each gate's clock and enable edges in a copy of the netlist, then reckon the sets
fast-gating-sets:
	@test -f $(GATING_NETLIST) || { echo "fast-gating-sets: FAIL, no netlist $(GATING_NETLIST)"; exit 1; }
	@mkdir -p $(GATING_SETS_DIR)
	python3 scripts/gate_monitor.py $(GATING_NETLIST) --netlist-out $(GATING_SETS_DIR)/fse_top_counted.v \
	  --monitor-out $(GATING_SETS_DIR)/gate_monitor.sv
	@echo "fast-gating-sets: building the workload bench in $(GATING_SETS_DIR)/obj"
	@poppy verilate --binary --timing --x-initial unique --x-assign unique -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style $(gating_cells) --top-module fse_tb --Mdir $(GATING_SETS_DIR)/obj -o fse_tb_gates \
	  $(SIM_SRAM_MODEL) $(GATING_SETS_DIR)/gate_monitor.sv $(GATING_SETS_DIR)/fse_top_counted.v tb/fse_tb.sv \
	  > $(GATING_SETS_DIR)/verilate.log 2>&1 || \
	  { tail -20 $(GATING_SETS_DIR)/verilate.log; echo "fast-gating-sets: FAIL, the bench did not build"; exit 1; }
	rm -f $(GATING_SETS_DIR)/counts.tsv
	bash -o pipefail -c '$(gating_bench) $(GATING_WORKLOAD) +verilator+rand+reset+2 +verilator+seed+1 \
	  +gate_counts=$(GATING_SETS_DIR)/counts.tsv 2>&1 | tee $(GATING_SETS_DIR)/workload.log'
	@grep -q '^BENCH PASS' $(GATING_SETS_DIR)/workload.log || { echo "fast-gating-sets: FAIL, the workload failed"; exit 1; }
	bash -o pipefail -c '$(enable_sets_run) --netlist $(GATING_NETLIST) --counts $(GATING_SETS_DIR)/counts.tsv \
	  --table $(GATING_SETS_DIR)/enable_sets.tsv --except-file $(GATING_SETS_DIR)/gating_except.tcl \
	  --ungated $(GATING_PORT_REGISTERS) \
	  | tee $(GATING_SETS_DIR)/enable_sets.log'

# Show that the reckoning fails on an unreadable counts line and on a missing counts file
enable-sets-bad:
	@mkdir -p $(GATING_SETS_DIR)/bad
	@tr ' ' '\t' < $(gating_cases)/counts.tsv > $(GATING_SETS_DIR)/bad/counts_mended.tsv
	@$(enable_sets_run) --netlist $(gating_cases)/netlist.v --counts $(GATING_SETS_DIR)/bad/counts_mended.tsv \
	  --table $(GATING_SETS_DIR)/bad/mended.tsv --except-file $(GATING_SETS_DIR)/bad/mended.tcl \
	  > $(GATING_SETS_DIR)/bad/mended.log || \
	  { cat $(GATING_SETS_DIR)/bad/mended.log; echo "enable-sets-bad: the case fails even with its line mended"; exit 1; }
	@echo "enable-sets-bad: the case passes with its line mended"
	@if $(enable_sets_run) --netlist $(gating_cases)/netlist.v --counts $(gating_cases)/counts.tsv \
	  --table $(GATING_SETS_DIR)/bad/line.tsv --except-file $(GATING_SETS_DIR)/bad/line.tcl \
	  > $(GATING_SETS_DIR)/bad/line.log; then echo "enable-sets-bad: the reckoning passed an unreadable line"; exit 1; fi
	@cat $(GATING_SETS_DIR)/bad/line.log
	@grep -q 'FAIL, $(gating_cases)/counts.tsv line 5 cannot be read' $(GATING_SETS_DIR)/bad/line.log || \
	  { echo "enable-sets-bad: the unreadable line failed for another reason"; exit 1; }
	@if $(enable_sets_run) --netlist $(gating_cases)/netlist.v --counts $(gating_cases)/missing.tsv \
	  --table $(GATING_SETS_DIR)/bad/missing.tsv --except-file $(GATING_SETS_DIR)/bad/missing.tcl \
	  > $(GATING_SETS_DIR)/bad/missing.log; then echo "enable-sets-bad: the reckoning passed a missing file"; exit 1; fi
	@cat $(GATING_SETS_DIR)/bad/missing.log
	@grep -q 'FAIL, cannot read the counts file $(gating_cases)/missing.tsv' $(GATING_SETS_DIR)/bad/missing.log || \
	  { echo "enable-sets-bad: the missing file failed for another reason"; exit 1; }
	@echo "enable-sets-bad: the reckoning failed on the unreadable line and on the missing file as it must"
