# Synthesis, equivalence check and cell counts

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/fse_top.v
SYNTH_LIST := rtl/files.f
SYNTH_SDC := constraints/fse_func.sdc
SYNTH_DONT_USE ?=
EQCHECK_DIR := build/eqcheck
CELLS_INPUT ?= $(SYNTH_NETLIST)

.PHONY: synth equiv equiv-layout eco-equiv-layout cells synth-settings eco-synth fast-synth fast-equiv fast-equiv-layout

synth: $(SYNTH_NETLIST)

# Record the don't-use list, so that a change of it alone starts a new synthesis
synth-settings:

$(SYNTH_DIR)/dont_use.txt: synth-settings
	@mkdir -p $(@D)
	@echo '$(SYNTH_DONT_USE)' | cmp -s - $@ || echo '$(SYNTH_DONT_USE)' > $@

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(SYNTH_LIST) $(wildcard rtl/*.sv) $(SYNTH_DIR)/dont_use.txt
	rm -f $@
	bash -f -o pipefail -c 'gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_LIST) $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_DONT_USE) 2>&1 | tee $(SYNTH_DIR)/synth.log'
	python3 scripts/count_cells.py $@ | tee $(SYNTH_DIR)/cell_counts.txt

# Synthesize the frozen RTL without the late kit's banned cells, as the reference of the ECO's equivalence
ECO_SYNTH_DIR := build/eco/synth
ECO_BANNED := sky130_fd_sc_hd__xor3_* sky130_fd_sc_hd__xnor3_* sky130_fd_sc_hd__mux4_* \
  sky130_fd_sc_hd__nand4_1 sky130_fd_sc_hd__nand4b_1 sky130_fd_sc_hd__nand4bb_1 \
  sky130_fd_sc_hd__nor4_1 sky130_fd_sc_hd__nor4b_1 sky130_fd_sc_hd__nor4bb_1 \
  sky130_fd_sc_hd__and4_1 sky130_fd_sc_hd__and4b_1 sky130_fd_sc_hd__and4bb_1 \
  sky130_fd_sc_hd__or4_1 sky130_fd_sc_hd__or4b_1 sky130_fd_sc_hd__or4bb_1
eco-synth: $(ECO_SYNTH_DIR)/fse_top.v
$(ECO_SYNTH_DIR)/fse_top.v: tools/synth.tcl $(SYNTH_SDC) $(SYNTH_LIST) $(wildcard rtl/*.sv)
	mkdir -p $(ECO_SYNTH_DIR)
	rm -f $@
	bash -f -o pipefail -c 'gatesyn --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_LIST) $(ECO_SYNTH_DIR) $(SYNTH_SDC) $(ECO_BANNED) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log'
	python3 scripts/count_cells.py --freeze --limit 0 $@ | tee $(ECO_SYNTH_DIR)/cell_counts.txt

# Synthesize the frozen RTL for the 120 MHz grade with its enables as clock gates (tools/fast_gating.tcl), from a
# copy of the constraints without the reset and crossing bounds, which would keep every enable's multiplexer.
# Enables left without a gate keep a plain flop behind a multiplexer, because a clock edge costs the enable
# flop's clock pin 25% more energy than a plain flop's.
FAST_SYNTH_DIR := build/fast-synth
FAST_SYNTH_DONT_USE := sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
FAST_SYNTH_SETTINGS := tools/fast_gating.tcl
FAST_GATING_EXCEPT ?= tools/fast_gating_except.tcl
FAST_SYNTH_SDC := $(FAST_SYNTH_DIR)/synth.sdc
fast-synth: $(FAST_SYNTH_DIR)/fse_top.v
$(FAST_SYNTH_SDC): $(SYNTH_SDC) scripts/gating_sdc.py
	mkdir -p $(FAST_SYNTH_DIR)
	python3 scripts/gating_sdc.py $(SYNTH_SDC) $@
$(FAST_SYNTH_DIR)/fse_top.v: tools/synth.tcl $(FAST_SYNTH_SETTINGS) $(FAST_GATING_EXCEPT) $(FAST_SYNTH_SDC) $(SYNTH_LIST) $(wildcard rtl/*.sv)
	mkdir -p $(FAST_SYNTH_DIR)
	rm -f $@
	bash -f -o pipefail -c 'FSE_SYNTH_GRADE=$(FAST_SYNTH_SETTINGS) FSE_GATING_EXCEPT=$(FAST_GATING_EXCEPT) gatesyn --run-record $(FAST_SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_LIST) $(FAST_SYNTH_DIR) $(FAST_SYNTH_SDC) $(ECO_BANNED) $(FAST_SYNTH_DONT_USE) 2>&1 | tee $(FAST_SYNTH_DIR)/synth.log'
	grep -q 'SEQ-011.* clock gates for ' $(FAST_SYNTH_DIR)/synth.log
	python3 scripts/count_cells.py --freeze --limit 0 $@ | tee $(FAST_SYNTH_DIR)/cell_counts.txt

# Prove the grade's netlist against the RTL
fast-equiv: $(FAST_SYNTH_DIR)/fse_top.v
	mkdir -p $(EQCHECK_DIR)/fast
	sed 's#\$$PDK_ROOT#$(PDK_ROOT)#g' tools/eqcheck/fse_fast.yaml > $(EQCHECK_DIR)/fse_fast.yaml
	cd "$$(readlink -f build)" && eqcheck --config eqcheck/fse_fast.yaml
	grep -q 'Verdict: EQUIVALENT' $(EQCHECK_DIR)/fast/eqcheck.log

# Prove the grade's layout netlist, with its scan chains and clock gate copies, against the RTL in functional mode
FAST_LAYOUT_NETLIST ?= build/fast/final.v
fast-equiv-layout: $(FAST_LAYOUT_NETLIST)
	mkdir -p $(EQCHECK_DIR)/fast-layout
	gatesyn ref --top fse_top --lib $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --lib $(KIT_LIBS)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib --remove-port scan_out -f $(SYNTH_LIST) -o $(EQCHECK_DIR)/fast-layout/ref.v
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/^\s*scan_out,\s*\n//m; s/\boutput\s*\[8:0\]\s*scan_out;/wire [8:0] scan_out;/' $(FAST_LAYOUT_NETLIST) > $(EQCHECK_DIR)/fast-layout/fse_top.v
	! grep -q '^ *output .*scan_out;' $(EQCHECK_DIR)/fast-layout/fse_top.v
	sed 's#\$$PDK_ROOT#$(PDK_ROOT)#g' tools/eqcheck/fse_fast_layout.yaml > $(EQCHECK_DIR)/fse_fast_layout.yaml
	cd "$$(readlink -f build)" && eqcheck --config eqcheck/fse_fast_layout.yaml
	grep -q 'Verdict: EQUIVALENT' $(EQCHECK_DIR)/fast-layout/eqcheck.log

# Prove the netlist against the RTL from the real build folder, since eqcheck refuses paths through links
equiv: $(SYNTH_NETLIST)
	mkdir -p $(EQCHECK_DIR)
	sed 's#\$$PDK_ROOT#$(PDK_ROOT)#g' tools/eqcheck/fse.yaml > $(EQCHECK_DIR)/fse.yaml
	cd "$$(readlink -f build)" && eqcheck --config eqcheck/fse.yaml
	grep -q 'Verdict: EQUIVALENT' $(EQCHECK_DIR)/eqcheck.log

# Prove a layout netlist with its scan chains against the RTL, in functional mode, in build/eqcheck/<folder>:
# $(1) the netlist, $(2) the folder. scan_out comes off a copy of the netlist, because the RTL ties it low
# and the chains end there.
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref
define layout_proof
	mkdir -p $(EQCHECK_DIR)/$(2)
	rm -f $(EQCHECK_DIR)/$(2)/eqcheck.log
	gatesyn ref --top fse_top --lib $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --lib $(KIT_LIBS)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib --remove-port scan_out -f $(SYNTH_LIST) -o $(EQCHECK_DIR)/$(2)/ref.v
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/^\s*scan_out,\s*\n//m; s/\boutput\s*\[8:0\]\s*scan_out;/wire [8:0] scan_out;/' $(1) > $(EQCHECK_DIR)/$(2)/fse_top.v
	! grep -q '^ *output .*scan_out;' $(EQCHECK_DIR)/$(2)/fse_top.v
	sed -e 's#\$$PDK_ROOT#$(PDK_ROOT)#g' -e 's#eqcheck/layout/#eqcheck/$(2)/#g' tools/eqcheck/fse_layout.yaml > $(EQCHECK_DIR)/fse_$(2).yaml
	cd "$$(readlink -f build)" && eqcheck --config eqcheck/fse_$(2).yaml
	grep -q 'Verdict: EQUIVALENT' $(EQCHECK_DIR)/$(2)/eqcheck.log
endef

# The baseline's last netlist, written by the final stage from the routed layout with its antenna repairs
EQCHECK_NETLIST ?= $(LAYOUT_DIR)/final.v
$(LAYOUT_DIR)/final.v: $(call stage_db,final) ;
equiv-layout: $(EQCHECK_NETLIST)
	$(call layout_proof,$(EQCHECK_NETLIST),layout)

# The ECO's last netlist, proved in the same way
$(ECO_DIR)/final.v: $(ECO_DIR)/final.odb ;
eco-equiv-layout: $(ECO_DIR)/final.v
	$(call layout_proof,$(ECO_DIR)/final.v,eco-layout)

cells: $(CELLS_INPUT)
	python3 scripts/count_cells.py $(if $(FREEZE),--freeze) $(CELLS_INPUT)

# Simulator command lines
include tools/sim.mk
