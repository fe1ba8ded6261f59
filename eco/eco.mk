# Late kit ECO

ECO_DIR ?= build/eco
ECO_KIT_DIR ?= $(ECO_DIR)/kit
eco_kit := $(ECO_KIT_DIR)/banned.txt
eco_logs := $(ECO_DIR)/logs
eco_run = LAYOUT_DIR=$(ECO_DIR) ECO_FROZEN_DIR=$(LAYOUT_DIR) ECO_KIT_DIR=$(ECO_KIT_DIR) $(call layout_run,$(eco_logs)/$(1).log,$(2))

.PHONY: kit eco eco-cells eco-cells-bad eco-handoff eco-clock-report signoff-eco

$(foreach file,eco/derive_kit.py eco/eco.tcl $(LAYOUT_DIR)/final.odb,$(eval $(call stamp_rule,$(file))))

# Derive the updated kit from the installed one
$(eco_kit): $(call stamp,eco/derive_kit.py)
	python3 eco/derive_kit.py $(ECO_KIT_DIR)
kit: $(eco_kit)

# Swap the banned cells and repair the frozen layout on the updated kit
$(ECO_DIR)/6_route.odb: $(eco_kit) $(call stamp,eco/eco.tcl) $(call stamp,flow/config.tcl) $(call stamp,$(LAYOUT_DIR)/final.odb)
	@mkdir -p $(eco_logs)
	python3 flow/views.py $(ECO_DIR)/views
	$(call eco_run,eco,eco/eco.tcl)

# Buffer the pins that the open antenna check finds over the rules, as the flow does
$(ECO_DIR)/reports/antenna_6_route.txt: $(ECO_DIR)/6_route.odb
	LAYOUT_DIR=$(ECO_DIR) openroad -exit -no_splash -threads 4 -log $(eco_logs)/antenna_list.log flow/antenna_list.tcl
$(ECO_DIR)/6_antenna.odb: $(ECO_DIR)/reports/antenna_6_route.txt
	$(call eco_run,antenna,flow/antenna.tcl)

# Write the ECO's final views and merge its GDS
$(ECO_DIR)/final.odb: $(ECO_DIR)/6_antenna.odb
	$(call eco_run,final,flow/final.tcl)
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_DIR)/final.def --top fse_top \
	  --map $(kit_dir)/libs.tech/klayout/tech/sky130A.map \
	  --lef $(kit_dir)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  --lef $(kit_dir)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  --lef $(kit_dir)/libs.ref/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef \
	  --lef $(ECO_DIR)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  --gds $(kit_dir)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	  --gds $(kit_dir)/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
	  --out $@
eco: $(ECO_DIR)/final.gds

# Hold the ECO layout to no banned cell, and show that the count fails on the frozen layout
eco-cells: $(ECO_DIR)/final.odb
	python3 scripts/count_cells.py --freeze --limit 0 $(ECO_DIR)/final.def
eco-cells-bad: $(call stage_db,final)
	@if python3 scripts/count_cells.py --freeze --limit 0 $(LAYOUT_DIR)/final.def > /dev/null; \
	then echo "eco-cells-bad: the count passed the frozen layout's banned cells"; exit 1; \
	else echo "eco-cells-bad: the count failed on the frozen layout as it must"; fi

# Write the ECO's views for chip integration on the updated kit, and check them
eco_handoff_dir := $(ECO_DIR)/handoff
eco-handoff: $(ECO_DIR)/final.gds
	@mkdir -p $(eco_handoff_dir)/logs
	python3 scripts/resolve_sdc.py --out $(eco_handoff_dir) constraints/fse_func.sdc constraints/fse_shift.sdc
	for corner in ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80; do \
	  LAYOUT_DIR=$(ECO_DIR) HANDOFF_DIR=$(eco_handoff_dir) HANDOFF_KIT_DIR=$(ECO_KIT_DIR) HANDOFF_CORNER=$$corner \
	    $(call layout_run,$(eco_handoff_dir)/logs/$$corner.log,flow/handoff.tcl) || exit 1; \
	done
	cp $(ECO_DIR)/final.gds $(eco_handoff_dir)/fse_top.gds
	cp $(ECO_DIR)/final.v $(eco_handoff_dir)/fse_top.v
	cp $(ECO_DIR)/final.def $(eco_handoff_dir)/fse_top.def
	cp flow/pins/*.pins $(eco_handoff_dir)/
	python3 scripts/check_handoff.py --handoff $(eco_handoff_dir) --layout-dir $(ECO_DIR) $(if $(FSE_CLK_PERIOD),--period $(FSE_CLK_PERIOD))

# Measure the ECO layout's clock trees on the updated kit at every corner
eco-clock-report: $(ECO_DIR)/final.odb
	python3 scripts/clock_report.py --tool '$(clock_report_tool)' --layout-dir $(ECO_DIR) --kit-dir $(ECO_KIT_DIR) \
	  --extract-def $(ECO_DIR)/final.def --out $(ECO_DIR)/clock_report

# Judge the ECO on the updated kit against the frozen layout
signoff-eco: eco eco-synth
	signoff run signoff/fse_eco.toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/eco
