# Synthesis, equivalence check and cell counts

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/fse_top.v
SYNTH_LIST := rtl/files.f
SYNTH_SDC := constraints/fse_func.sdc
SYNTH_DONT_USE ?=
EQCHECK_DIR := build/eqcheck
CELLS_INPUT ?= $(SYNTH_NETLIST)

.PHONY: synth eqcheck cells synth-settings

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

# Prove the netlist against the RTL from the real build folder, since eqcheck refuses paths through links
eqcheck: $(SYNTH_NETLIST)
	mkdir -p $(EQCHECK_DIR)
	sed 's#\$$PDK_ROOT#$(PDK_ROOT)#g' tools/eqcheck/fse.yaml > $(EQCHECK_DIR)/fse.yaml
	cd "$$(readlink -f build)" && eqcheck --config eqcheck/fse.yaml
	grep -q 'Verdict: EQUIVALENT' $(EQCHECK_DIR)/eqcheck.log

cells: $(CELLS_INPUT)
	python3 scripts/count_cells.py $(if $(FREEZE),--freeze) $(CELLS_INPUT)
