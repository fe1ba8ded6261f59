# Layout flow

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/fse_top.v
LAYOUT_SDC_FUNC ?= constraints/fse_func.sdc
LAYOUT_SDC_SHIFT ?= constraints/fse_shift.sdc
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC_FUNC LAYOUT_SDC_SHIFT

layout_stamps := $(LAYOUT_DIR)/stamps
layout_logs := $(LAYOUT_DIR)/logs
include tools/layout.mk

.PHONY: floorplan place cts route final check-floorplan check-floorplan-bad unit-rows-bad clock-report clock-report-bad handoff handoff-bad layout-clean FORCE
FORCE:

# Content stamps, rewritten only when a file's sum changes
stamp = $(layout_stamps)/$(subst /,+,$(abspath $(1))).md5
define stamp_rule
$(call stamp,$(1)): $(1) FORCE
	@mkdir -p $(layout_stamps)
	@md5sum < $(1) | cmp -s - $$@ || md5sum < $(1) > $$@
endef

# Record the settings given by environment, so that a change reruns the stages
layout_environment := $(LAYOUT_DIR)/environment
$(layout_environment): FORCE
	@mkdir -p $(LAYOUT_DIR)
	@env | grep -E '^(LAYOUT_|FSE_CLK_PERIOD=)' | sort > $@.new
	@cmp -s $@.new $@ || cp $@.new $@
	@rm -f $@.new

# A speed grade's own scripts count as inputs of every stage of its build
LAYOUT_GRADE_FILES ?=
flow_common := flow/config.tcl flow/setup.tcl $(layout_environment) $(LAYOUT_GRADE_FILES)
views := $(LAYOUT_DIR)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(LAYOUT_DIR)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
  $(LAYOUT_DIR)/views/sky130_fd_sc_hd.lef
stage_db = $(LAYOUT_DIR)/$(1).odb

floorplan_inputs := $(flow_common) flow/floorplan.tcl flow/macros.tcl flow/scan.tcl flow/buffer_tree.tcl $(LAYOUT_NETLIST) $(LAYOUT_SDC_FUNC) $(views)
pins_inputs := $(flow_common) flow/pins.tcl $(wildcard flow/pins/*.pins) $(LAYOUT_SDC_FUNC) $(call stage_db,1_floorplan)
pdn_inputs := $(flow_common) flow/pdn.tcl $(LAYOUT_SDC_FUNC) $(call stage_db,2_pins)
place_inputs := $(flow_common) flow/place.tcl flow/scan.tcl flow/buffer_tree.tcl flow/reset_tree.tcl $(LAYOUT_SDC_FUNC) $(call stage_db,3_pdn)
cts_inputs := $(flow_common) flow/cts.tcl $(LAYOUT_SDC_FUNC) $(LAYOUT_SDC_SHIFT) $(call stage_db,4_place)
route_inputs := $(flow_common) flow/route.tcl $(LAYOUT_SDC_FUNC) $(LAYOUT_SDC_SHIFT) $(call stage_db,5_cts)
antenna_list := $(LAYOUT_DIR)/reports/antenna_6_route.txt
antenna_inputs := $(flow_common) flow/antenna.tcl $(LAYOUT_SDC_FUNC) $(LAYOUT_SDC_SHIFT) $(call stage_db,6_route) $(antenna_list)
final_inputs := $(flow_common) flow/final.tcl $(LAYOUT_SDC_FUNC) $(call stage_db,6_antenna)

all_layout_inputs := $(sort $(floorplan_inputs) $(pins_inputs) $(pdn_inputs) $(place_inputs) $(cts_inputs) $(route_inputs) $(antenna_inputs) $(final_inputs) flow/views.py flow/antenna_list.tcl)
$(foreach file,$(all_layout_inputs),$(eval $(call stamp_rule,$(file))))

# Make the run-time SRAM views
$(views) &: $(call stamp,flow/views.py)
	python3 flow/views.py $(LAYOUT_DIR)/views

# Run one stage of the flow
define stage_rule
$(call stage_db,$(1)): $(foreach file,$($(2)_inputs),$(call stamp,$(file)))
	@mkdir -p $(layout_logs)
	$$(call layout_run,$(layout_logs)/$(1).log,flow/$(2).tcl)
endef
$(eval $(call stage_rule,1_floorplan,floorplan))
$(eval $(call stage_rule,2_pins,pins))
$(eval $(call stage_rule,3_pdn,pdn))
$(eval $(call stage_rule,4_place,place))
$(eval $(call stage_rule,5_cts,cts))
$(eval $(call stage_rule,6_route,route))
$(eval $(call stage_rule,6_antenna,antenna))
$(eval $(call stage_rule,final,final))

layout_pictures := $(addprefix $(LAYOUT_DIR)/reports/,layout.png layout_die.png layout_north.png layout_row.png)

floorplan: $(call stage_db,3_pdn)
place: $(call stage_db,4_place)
cts: $(call stage_db,5_cts)
route: $(call stage_db,6_route)
final: $(LAYOUT_DIR)/final.gds $(layout_pictures) $(LAYOUT_DIR)/reports/units_place.png $(LAYOUT_DIR)/reports/unit_rows.txt

# List the gate pins that the open antenna check finds over the rules on the routed layout
$(antenna_list): $(call stamp,$(call stage_db,6_route)) $(call stamp,flow/antenna_list.tcl) $(call stamp,flow/config.tcl)
	openroad -exit -no_splash -threads 4 -log $(layout_logs)/antenna_list.log flow/antenna_list.tcl

# Merge the cells' and the SRAMs' layouts into the routed design
PYTHON_EXE ?= python3
kit_dir = $(PDK_ROOT)/$(PDK)
$(LAYOUT_DIR)/final.gds: $(call stage_db,final) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/final.def --top fse_top \
	  --map $(kit_dir)/libs.tech/klayout/tech/sky130A.map \
	  --lef $(kit_dir)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  --lef $(kit_dir)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  --lef $(kit_dir)/libs.ref/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef \
	  --lef $(LAYOUT_DIR)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  --gds $(kit_dir)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	  --gds $(kit_dir)/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
	  --out $@

# Draw the layout pictures: the small one for the README, the whole die and two crops
$(layout_pictures) &: $(call stage_db,final) flow/picture.tcl flow/config.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 8 -log $(layout_logs)/picture.log flow/picture.tcl

# Draw the placed cells coloured by unit
$(LAYOUT_DIR)/reports/units_place.png: $(call stage_db,4_place) scripts/unit_picture.py $(views)
	@mkdir -p $(@D)
	python3 scripts/unit_picture.py --def $(LAYOUT_DIR)/4_place.def \
	  --lef $(LAYOUT_DIR)/views/sky130_fd_sc_hd.lef \
	  --lef $(kit_dir)/libs.ref/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef \
	  --lef $(LAYOUT_DIR)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  --out $@

# Count each unit's placed cells by macro row
unit_rows_reports := $(addprefix $(LAYOUT_DIR)/reports/,unit_rows.txt unit_rows.rst)
$(unit_rows_reports) &: $(call stage_db,4_place) scripts/unit_rows.py scripts/unit_picture.py $(LAYOUT_DIR)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
	@mkdir -p $(@D)
	python3 scripts/unit_rows.py --def $(LAYOUT_DIR)/4_place.def --lef $(LAYOUT_DIR)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  --out $(LAYOUT_DIR)/reports/unit_rows.txt --rst $(LAYOUT_DIR)/reports/unit_rows.rst

# Hold the layout to the floorplan and scan targets
check-floorplan: $(call stage_db,4_place)
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/3_pdn.def --placed $(LAYOUT_DIR)/4_place.def

# Show that the check fails on a broken floorplan
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_bad/bad.def --placed tests/cases/floorplan_bad/bad.def --pins tests/cases/floorplan_bad; \
	then echo "check-floorplan-bad: the check passed a broken floorplan"; exit 1; \
	else echo "check-floorplan-bad: the check failed as it must"; fi

# Show that the row report fails on a missing SRAM and on a component with no y
unit_rows_case := tests/cases/unit_rows_bad
unit_rows_bad = output=$$(python3 scripts/unit_rows.py --def $(unit_rows_case)/$(1).def --lef $(unit_rows_case)/sram.lef --out /dev/null); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ]; then echo "unit-rows-bad: the report passed $(1).def"; exit 1; fi; \
	if ! grep -q '^unit_rows: FAIL .*$(2)' <<< "$$output"; then echo "unit-rows-bad: no failure names the defect of $(1).def"; exit 1; fi
unit-rows-bad:
	@$(call unit_rows_bad,missing_sram,13 SRAMs)
	@$(call unit_rows_bad,bad_component,cannot read component .*u_ring.count_reg)
	@echo "unit-rows-bad: the report failed on both DEFs as it must"

# Measure the clock trees of the routed layout at every corner, on OpenROAD's extraction, which sign-off runs.
# The frozen baseline's SRAM clock pins over the 0.5 ns bound at ss are a listed miss (signoff/pending).
clock_report_tool = $(call layout_run,{log},scripts/clock_report.tcl)
clock-report: $(call stage_db,final)
	python3 scripts/clock_report.py --tool '$(clock_report_tool)' --layout-dir $(LAYOUT_DIR) --extract-def $(LAYOUT_DIR)/final.def \
	  --listed baseline_sram_clock_offset slow --out $(LAYOUT_DIR)/clock_report

# Show that the clock report fails on an SRAM clocked late, on clock pin slews over the bound, on an extraction that
# fails, and on a listing whose pending row is missing, and that a listing holds at its own corner only.
# The slew run lifts the SRAM offset bound, so that the slew bound is the only one left to fail.
clock_bad_report = python3 scripts/clock_report.py --tool '$(clock_report_tool)' --layout-dir $(LAYOUT_DIR) \
	  --netlist tests/cases/clock_bad/clock_bad.v --top clock_bad --sdc tests/cases/clock_bad/clock_bad.sdc --clocks clk
clock-report-bad: $(views)
	@mkdir -p $(LAYOUT_DIR)/clock_report_bad
	@$(clock_bad_report) --out $(LAYOUT_DIR)/clock_report_bad | tee $(LAYOUT_DIR)/clock_report_bad/report.txt; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 1 ]; then echo "clock-report-bad: expected exit 1 for a missed bound, got $$status"; exit 1; fi; \
	if ! grep -q '^FAIL .*SRAM pin memory/clk0 ' $(LAYOUT_DIR)/clock_report_bad/report.txt; then echo "clock-report-bad: no failure names memory/clk0"; exit 1; fi; \
	echo "clock-report-bad: the check failed on the late SRAM clock as it must"
	@mkdir -p $(LAYOUT_DIR)/clock_report_bad_slew
	@$(clock_bad_report) --corners typical --max-macro-offset 100 --max-pin-slew 0.001 \
	  --out $(LAYOUT_DIR)/clock_report_bad_slew | tee $(LAYOUT_DIR)/clock_report_bad_slew/report.txt; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 1 ]; then echo "clock-report-bad: expected exit 1 for a missed slew bound, got $$status"; exit 1; fi; \
	if ! grep -q '^FAIL typical clk: SRAM pin memory/clk0 has a slew of ' $(LAYOUT_DIR)/clock_report_bad_slew/report.txt; then \
	  echo "clock-report-bad: no slew failure names memory/clk0"; exit 1; fi; \
	if grep '^FAIL ' $(LAYOUT_DIR)/clock_report_bad_slew/report.txt | grep -qv ' slew '; then echo "clock-report-bad: a failure other than the slew bound"; exit 1; fi; \
	echo "clock-report-bad: the check failed on the clock pin slew as it must"
	@mkdir -p $(LAYOUT_DIR)/clock_report_bad_extract
	@python3 scripts/clock_report.py --tool '$(clock_report_tool)' --layout-dir $(LAYOUT_DIR) --db tests/cases/clock_bad/broken.def \
	  --extract-def tests/cases/clock_bad/broken.def --corners slow --clocks clk \
	  --out $(LAYOUT_DIR)/clock_report_bad_extract | tee $(LAYOUT_DIR)/clock_report_bad_extract/report.txt; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 2 ]; then echo "clock-report-bad: expected exit 2 for a failed extraction, got $$status"; exit 1; fi; \
	if ! grep -q "^FAIL slow: OpenROAD's extraction exited with " $(LAYOUT_DIR)/clock_report_bad_extract/report.txt; then \
	  echo "clock-report-bad: no failure names the extraction"; exit 1; fi; \
	echo "clock-report-bad: the check failed on the broken extraction as it must"
	@mkdir -p $(LAYOUT_DIR)/clock_report_bad_listed
	@$(clock_bad_report) --corners slow --listed no_such_row slow --pending tests/cases/clock_bad/pending \
	  --out $(LAYOUT_DIR)/clock_report_bad_listed | tee $(LAYOUT_DIR)/clock_report_bad_listed/report.txt; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 2 ]; then echo "clock-report-bad: expected exit 2 for a listing without its row, got $$status"; exit 1; fi; \
	if ! grep -q '^clock_report: no_such_row is not a row of ' $(LAYOUT_DIR)/clock_report_bad_listed/report.txt; then \
	  echo "clock-report-bad: no failure names the missing row"; exit 1; fi; \
	echo "clock-report-bad: the check failed on a listing without its pending row as it must"
	@$(clock_bad_report) --corners slow typical --max-pin-slew 1 --listed clock_bad_offset slow --pending tests/cases/clock_bad/pending \
	  --out $(LAYOUT_DIR)/clock_report_bad_listed | tee $(LAYOUT_DIR)/clock_report_bad_listed/report.txt; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 1 ]; then echo "clock-report-bad: expected exit 1 for an offset outside the listed corner, got $$status"; exit 1; fi; \
	if ! grep -q '^LISTED slow clk: SRAM pin memory/clk0 ' $(LAYOUT_DIR)/clock_report_bad_listed/report.txt || \
	  ! grep -q '^FAIL typical clk: SRAM pin memory/clk0 ' $(LAYOUT_DIR)/clock_report_bad_listed/report.txt || \
	  grep -q '^FAIL slow ' $(LAYOUT_DIR)/clock_report_bad_listed/report.txt; then \
	  echo "clock-report-bad: the listing reached beyond its corner or missed it"; exit 1; fi; \
	echo "clock-report-bad: the check listed the offset at ss and failed it at tt as it must"
	@$(clock_bad_report) --corners slow typical --max-pin-slew 1 --max-macro-offset 100 --max-skew 0.0001 \
	  --listed-skew clock_bad_skew slow --pending tests/cases/clock_bad/pending \
	  --out $(LAYOUT_DIR)/clock_report_bad_listed | tee $(LAYOUT_DIR)/clock_report_bad_listed/report.txt; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 1 ]; then echo "clock-report-bad: expected exit 1 for a skew outside the listed corner, got $$status"; exit 1; fi; \
	if ! grep -q '^LISTED slow clk: register skew ' $(LAYOUT_DIR)/clock_report_bad_listed/report.txt || \
	  ! grep -q '^FAIL typical clk: register skew ' $(LAYOUT_DIR)/clock_report_bad_listed/report.txt || \
	  grep -q '^FAIL slow ' $(LAYOUT_DIR)/clock_report_bad_listed/report.txt; then \
	  echo "clock-report-bad: the skew listing reached beyond its corner or missed it"; exit 1; fi; \
	echo "clock-report-bad: the check listed the skew at ss and failed it at tt as it must"

# Write the views for chip integration, one corner a session, and check them
HANDOFF_DIR ?= $(LAYOUT_DIR)/handoff
export HANDOFF_DIR
handoff: $(call stage_db,final) $(LAYOUT_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)/logs
	python3 scripts/resolve_sdc.py --out $(HANDOFF_DIR) constraints/fse_func.sdc constraints/fse_shift.sdc
	HANDOFF_CORNER=ss_100C_1v60 $(call layout_run,$(HANDOFF_DIR)/logs/ss_100C_1v60.log,flow/handoff.tcl)
	HANDOFF_CORNER=ff_n40C_1v95 $(call layout_run,$(HANDOFF_DIR)/logs/ff_n40C_1v95.log,flow/handoff.tcl)
	HANDOFF_CORNER=tt_025C_1v80 $(call layout_run,$(HANDOFF_DIR)/logs/tt_025C_1v80.log,flow/handoff.tcl)
	cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/fse_top.gds
	cp $(LAYOUT_DIR)/final.v $(HANDOFF_DIR)/fse_top.v
	cp $(LAYOUT_DIR)/final.def $(HANDOFF_DIR)/fse_top.def
	cp flow/pins/*.pins $(HANDOFF_DIR)/
	python3 scripts/check_handoff.py --handoff $(HANDOFF_DIR) --layout-dir $(LAYOUT_DIR) $(if $(FSE_CLK_PERIOD),--period $(FSE_CLK_PERIOD))

# Show that the hand-off check fails on a bad set of views
handoff-bad:
	@output=$$(python3 scripts/check_handoff.py --handoff tests/cases/handoff_bad/handoff \
	  --layout-dir tests/cases/handoff_bad/source --constraints tests/cases/handoff_bad/source); status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 1 ]; then echo "handoff-bad: expected exit 1 from the check, got $$status"; exit 1; fi; \
	if ! grep -q '^handoff: lef pins .* FAIL .*missing data_out' <<< "$$output"; then echo "handoff-bad: no failure names the missing data_out pin"; exit 1; fi; \
	if ! grep -q '^handoff: ss_100C_1v60 shift liberty pins .* FAIL .*missing data_in\[1\]' <<< "$$output"; then echo "handoff-bad: no failure names the shift model's missing data_in[1] pin"; exit 1; fi; \
	if ! grep -q '^handoff: fse_shift.sdc max delays .* FAIL .*others at 8.33' <<< "$$output"; then echo "handoff-bad: no failure names the shift SDC's 8.33 ns bound"; exit 1; fi; \
	if ! grep -q '^handoff: fse_func.sdc lookups .* FAIL .*FSE_CLK_PERIOD read' <<< "$$output"; then echo "handoff-bad: no failure names the FSE_CLK_PERIOD lookup left in the functional SDC"; exit 1; fi; \
	echo "handoff-bad: the check failed on the bad hand-off as it must"

layout-clean:
	rm -rf $(LAYOUT_DIR)
