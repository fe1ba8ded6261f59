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
