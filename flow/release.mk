# views, pictures and the project's checks of the final layout, and the sign-off,
# included by flow/back.mk

VIEWS := $(BUILD)/views
REVISION := 0x14

# what differs between the variants: the grades that judge the layout, the clock tree's grade, and
# the views' modes
ifeq ($(VARIANT),pfe)
CLOCK_GRADE := 1g2
VIEWS_MODES := --modes func shift func_1g2 shift_1g2 --model-modes func func_1g2
VIEW_FILES := $(VIEWS)/pfe_ss.lib $(VIEWS)/pfe_ff.lib $(VIEWS)/pfe_func.sdc
else
CLOCK_GRADE := 1g1
VIEWS_MODES := --modes func shift --model-modes func --outline $(BUILD)/floorplan_plan.json
VIEW_FILES := $(VIEWS)/pfe_ss.lib $(VIEWS)/pfe_ff.lib
endif
RELEASE_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) THREADS=$(THREADS) FLOW_SETTINGS=$(FLOW_SETTINGS)

.PHONY: handoff handoff-check test-handoff-check grade-report views picture signoff signoff-release power-breakdown test-power-breakdown back-checks loop-report clock-report vt-share keepout scan-shift xprop \
  revision router-drc views-check lef-pins test-lef-pins test-back-checks

define timed_in
	@start=$$(date +%s); $(3) || { tail -40 $(1)/$(2).log; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(1)/times.txt
endef

# hand-off views of the final layout, one corner a session
$(VIEWS)/pfe_ss.lib: $(FINAL).ok flow/views.tcl flow/lef_open.py flow/settings.tcl $(BACK_COMMON)
	$(call timed_in,$(BUILD),7_views_ss,$(RELEASE_ENV) CORNERS=ss STAGE_IN=$(FINAL).odb $(PNR) flow/views.tcl > $(BUILD)/7_views_ss.log 2>&1)

$(VIEWS)/pfe_ff.lib: $(VIEWS)/pfe_ss.lib
	$(call timed_in,$(BUILD),7_views_ff,$(RELEASE_ENV) CORNERS=ff STAGE_IN=$(FINAL).odb $(PNR) flow/views.tcl > $(BUILD)/7_views_ff.log 2>&1)

# the 1.1 GHz grade's constraints against the same tree
GRADE_1G1_SDC := constraints/pfe_func.sdc constraints/pfe_shift.sdc

$(VIEWS)/pfe_func.sdc: $(VIEWS)/pfe_ff.lib $(GRADE_1G1_SDC)
	$(call timed_in,$(BUILD),7_views_sdc_1g1,$(RELEASE_ENV) CORNERS=ss SDC_GRADE=1g1 VIEWS_SDC_ONLY=1 STAGE_IN=$(FINAL).odb \
	  $(PNR) flow/views.tcl > $(BUILD)/7_views_sdc_1g1.log 2>&1)

# At a derivative's grade, 1.1 GHz, the slow corner's session writes the constraints. From release
# 1.5's build, views are written for the three macros, the derivatives' renamed hand-off sets included.
DERIVATIVES := pfe_compact pfe_m128

views: $(VIEW_FILES)
ifeq ($(VARIANT),pfe)
	@for variant in $(DERIVATIVES); do $(MAKE) --no-print-directory VARIANT=$$variant views handoff || exit 1; done
endif

# a derivative's hand-off views: the signed-off views of module pfe with the macro renamed, held
# to them but for the name (checks/handoff_check.py)
HANDOFF := $(BUILD)/handoff
HANDOFF_NAME := $(VARIANT)

$(HANDOFF)/$(HANDOFF_NAME).gds: $(VIEW_FILES) flow/handoff.py
	$(call timed_in,$(BUILD),7_handoff,python3 flow/handoff.py --views $(VIEWS) --name $(HANDOFF_NAME) --out $(HANDOFF) \
	  > $(BUILD)/7_handoff.log 2>&1)
	@cat $(BUILD)/7_handoff.log

ifneq ($(VARIANT),pfe)
handoff: $(HANDOFF)/$(HANDOFF_NAME).gds
else
handoff:
	@echo "handoff: pfe's views are named pfe, as signed off"
endif

handoff-check: $(HANDOFF)/$(HANDOFF_NAME).gds
	@python3 checks/handoff_check.py --signed $(VIEWS) --handoff $(HANDOFF) --name $(HANDOFF_NAME) \
	  > $(BUILD)/handoff_check.log 2>&1; status=$$?; \
	  grep -h '^handoff_check:' $(BUILD)/handoff_check.log && exit $$status; echo "handoff_check: FAIL no result, log $(BUILD)/handoff_check.log"; exit 1

test-handoff-check: $(HANDOFF)/$(HANDOFF_NAME).gds
	python3 tests/test_handoff_check.py --signed $(VIEWS) --handoff $(HANDOFF) --name $(HANDOFF_NAME) \
	  --work $(BUILD)/bad_inputs/handoff

# picture of the final layout for the documents, drawn without a display, at 0.3 um a pixel for
# either variant
$(BUILD)/layout.png: $(FINAL).ok flow/picture.tcl flow/settings.tcl $(FLOW_SETTINGS)
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) FLOW_SETTINGS=$(FLOW_SETTINGS) openroad -no_init -exit flow/picture.tcl \
	  > $(BUILD)/layout_picture.log 2>&1 || { tail -20 $(BUILD)/layout_picture.log; exit 1; }
	@test -s $@ || { echo "no picture in $@"; exit 1; }

# the keep-out corner of the GDS, 24 x 24 um, where only the M8 and M9 straps cross the square
$(BUILD)/layout_keepout.png: $(FINAL).ok flow/picture_keepout.py
	klayout -zz -r flow/picture_keepout.py -rd gds=$(FINAL).gds -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd png=$@ \
	  > $(BUILD)/layout_keepout.log 2>&1 || { tail -20 $(BUILD)/layout_keepout.log; exit 1; }
	@test -s $@ || { echo "no picture in $@"; exit 1; }

picture: $(BUILD)/layout.png $(BUILD)/layout_keepout.png

# Sign-off rebuilds whatever is out of date, from synthesis to the GDS and views, then runs the
# project's layout checks and the whole sign-off. Every part runs before any result counts. From
# pfe's build (VARIANT pfe) it takes the derivatives too: the three layouts are built first,
# then each one's checks, and the four sign-offs run side by side.
ifeq ($(VARIANT),pfe)
signoff: final views picture check-floorplan
	@for variant in $(DERIVATIVES); do \
	  $(MAKE) --no-print-directory VARIANT=$$variant final views handoff picture check-floorplan || exit 1; done
	@status=0; $(MAKE) --no-print-directory back-checks || status=1; \
	  for variant in $(DERIVATIVES); do $(MAKE) --no-print-directory VARIANT=$$variant back-checks || status=1; done; \
	  $(MAKE) --no-print-directory signoff-release || status=1; \
	  $(MAKE) --no-print-directory power-breakdown || status=1; exit $$status
else
signoff: final views handoff picture check-floorplan
	@status=0; $(MAKE) --no-print-directory back-checks || status=1; \
	  $(MAKE) --no-print-directory signoff-release || status=1; \
	  $(MAKE) --no-print-directory power-breakdown || status=1; exit $$status
endif

# The configurations judge their builds side by side, each in a folder of its own, so that none waits
# an hour for another: pfe at both grades and the derivatives from pfe's build, a
# derivative alone from its own. Four runs of three threads stay within the machine's 15.
SIGNOFF_OUT := build/signoff
SIGNOFF_THREADS := 3
ifeq ($(VARIANT),pfe)
SIGNOFF_RUNS := pfe pfe_1g2 $(DERIVATIVES)
else
SIGNOFF_RUNS := $(VARIANT)
endif

define signoff_timed
	start=$$(date +%s); signoff run -j $(SIGNOFF_THREADS) $(1) --out $(SIGNOFF_OUT)/$(2) > $(SIGNOFF_OUT)/$(2).log 2>&1; status=$$?; \
	  echo "signoff $(2) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(SIGNOFF_OUT)/times.txt; exit $$status
endef

signoff-release:
	@mkdir -p $(SIGNOFF_OUT)
	@pids=""; for run in $(SIGNOFF_RUNS); do \
	  ( $(call signoff_timed,signoff/$$run.toml,$$run) ) & pids="$$pids $$!"; done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  for run in $(SIGNOFF_RUNS); do tail -n 2 $(SIGNOFF_OUT)/$$run.log; done; exit $$status

# power of each sign-off run by unit and class, with that configuration's SRAM figures, held to its
# power_mw within 1%, and the SRAM models split into leakage, clock pin, input pins and switching by
# a second timing session with the clock pin's energy alone (checks/sram_power.tcl)
define power_breakdown
	@rm -rf $(SIGNOFF_OUT)/sram_split_$(1) && env RUN_DIR=$(SIGNOFF_OUT)/$(1) SRAM_SPLIT_OUT=$(SIGNOFF_OUT)/sram_split_$(1).tsv \
	  SCRATCH_DIR=$(SIGNOFF_OUT)/sram_split_$(1) openroad -no_init -exit checks/sram_power.tcl > $(SIGNOFF_OUT)/sram_power_$(1).log 2>&1; \
	  status=$$?; grep -h '^sram_power:' $(SIGNOFF_OUT)/sram_power_$(1).log || { echo "sram_power: FAIL no result, log $(SIGNOFF_OUT)/sram_power_$(1).log"; exit 1; }; \
	  test $$status -eq 0
	@python3 checks/power_breakdown.py --run $(SIGNOFF_OUT)/$(1) --limits signoff/$(1).limits.toml \
	  --sram-split $(SIGNOFF_OUT)/sram_split_$(1).tsv > $(SIGNOFF_OUT)/power_breakdown_$(1).txt; status=$$?; \
	  tail -n 1 $(SIGNOFF_OUT)/power_breakdown_$(1).txt; exit $$status
endef

# the runs' breakdowns side by side, then pfe_m128 against pfe at 1.1 GHz, part by part
power-breakdown:
	@status=0; pids=""; for run in $(SIGNOFF_RUNS); do \
	  $(MAKE) --no-print-directory power-breakdown-$$run > $(SIGNOFF_OUT)/power_breakdown_$$run.log 2>&1 & pids="$$pids $$!"; done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for run in $(SIGNOFF_RUNS); do cat $(SIGNOFF_OUT)/power_breakdown_$$run.log; done; exit $$status
ifeq ($(VARIANT),pfe)
	@python3 checks/power_breakdown.py --run $(SIGNOFF_OUT)/pfe_m128 --limits signoff/pfe_m128.limits.toml \
	  --sram-split $(SIGNOFF_OUT)/sram_split_pfe_m128.tsv --before $(SIGNOFF_OUT)/pfe --before-limits signoff/pfe.limits.toml \
	  --before-sram-split $(SIGNOFF_OUT)/sram_split_pfe.tsv > $(SIGNOFF_OUT)/power_m128_against_pfe.txt; status=$$?; \
	  tail -n 1 $(SIGNOFF_OUT)/power_m128_against_pfe.txt; exit $$status
endif

power-breakdown-%:
	$(call power_breakdown,$*)

# the breakdown passes a sign-off power run and fails on doctored copies of its table
test-power-breakdown:
	python3 tests/test_power_breakdown.py --run $(SIGNOFF_OUT)/pfe --limits signoff/pfe.limits.toml \
	  --other-limits signoff/pfe_1g2.limits.toml --work $(BUILD)/bad_inputs/power_breakdown

# checks of the final layout, each ending in one result line
# A check passes only when it exits with 0 and prints its result line.
define layout_check
	@$(RELEASE_ENV) SDC_GRADE=$(2) STAGE_IN=$(FINAL).odb $(PNR) checks/$(1).tcl > $(BUILD)/$(1)_$(2).log 2>&1; status=$$?; \
	  grep -h '^$(1):' $(BUILD)/$(1)_$(2).log && exit $$status; echo "$(1): FAIL no result, log $(BUILD)/$(1)_$(2).log"; exit 1
endef

# loops at each grade, the clock tree at the flow's
loop-report: $(FINAL).ok
	$(call layout_check,loop_report,1g1)
ifeq ($(VARIANT),pfe)
	$(call layout_check,loop_report,1g2)
endif

clock-report: $(FINAL).ok
	$(call layout_check,clock_report,$(CLOCK_GRADE))

vt-share: $(FINAL).ok
	python3 checks/vt_share.py --def $(FINAL).def

keepout: $(FINAL).ok $(KEEPOUT_BAND).tcl
	python3 checks/keepout.py --gds $(FINAL).gds --def $(FINAL).def --band $(KEEPOUT_BAND).json

scan-shift: $(FINAL).ok
	python3 checks/scan_shift.py --netlist $(FINAL).v --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator "$(NETLIST_SIM)" --work $(BUILD)/scan_shift

# at the compute clock of each grade
xprop: $(FINAL).ok
	python3 checks/xprop.py --netlist $(FINAL).v --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator "$(NETLIST_SIM)" --period-ps 909 --work $(BUILD)/xprop_1g1
ifeq ($(VARIANT),pfe)
	python3 checks/xprop.py --netlist $(FINAL).v --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator "$(NETLIST_SIM)" --period-ps 833 --work $(BUILD)/xprop_1g2
endif

# ID register read from the final netlist, as built and with every revision bit moved to its other tie
revision: $(FINAL).ok
	python3 checks/revision_eco.py --netlist $(FINAL).v --revision $(REVISION) --models $(CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --simulator "$(NETLIST_SIM)" --work $(BUILD)/revision

# the router's rule check over the final DEF, what routing leaves uncounted included
router-drc: $(FINAL).ok
	@$(RELEASE_ENV) CHECK_DEF=$(FINAL).def $(PNR) checks/router_drc.tcl > $(BUILD)/router_drc.log 2>&1; status=$$?; \
	  grep -h '^router_drc:' $(BUILD)/router_drc.log && exit $$status; echo "router_drc: FAIL no result, log $(BUILD)/router_drc.log"; exit 1

# hand-off views read back against the final netlist and its routed timing
views-check: $(VIEW_FILES)
	@$(RELEASE_ENV) python3 checks/views_check.py --views $(VIEWS) $(VIEWS_MODES) --work $(BUILD)/views_check --report $(BUILD)/views_check.txt \
	  --pnr "$(PNR)" --tech-lef $(TECH_LEF) > $(BUILD)/views_check.log 2>&1; status=$$?; \
	  grep -h '^views_check:' $(BUILD)/views_check.log && exit $$status; echo "views_check: FAIL no result, log $(BUILD)/views_check.log"; exit 1

# the hand-off LEF's outline, pins and obstructions against a reference: release 1.3's for pfe, so
# that every release fits the SoC, and for pfe_m128, a drop-in, under its own name; the
# compact derivative's own, taken from its first signed-off hand-off LEF, for pfe_compact
ifeq ($(VARIANT),pfe)
LEF_PINS_REF := checks/release_1_3_lef_pins.txt
HANDOFF_LEF := $(VIEWS)/pfe.lef
LEF_READY := $(VIEWS)/pfe_ss.lib
else
LEF_PINS_REF := $(if $(filter pfe_m128,$(VARIANT)),checks/release_1_3_lef_pins.txt,checks/compact_1_6_lef_pins.txt)
HANDOFF_LEF := $(HANDOFF)/$(HANDOFF_NAME).lef
LEF_READY := $(HANDOFF)/$(HANDOFF_NAME).gds
endif

lef-pins: $(LEF_READY)
	python3 checks/lef_pins.py --lef $(HANDOFF_LEF) --ref $(LEF_PINS_REF) --name $(HANDOFF_NAME)

test-lef-pins: $(LEF_READY)
	python3 tests/test_lef_pins.py --lef $(HANDOFF_LEF) --ref $(LEF_PINS_REF) --name $(HANDOFF_NAME) --work $(BUILD)/bad_inputs/lef_pins

back-checks: loop-report clock-report vt-share keepout router-drc scan-shift xprop revision views-check lef-pins
ifneq ($(VARIANT),pfe)
back-checks: handoff-check grade-report
endif

# the derivative's flat timing at the 1.2 GHz grade, which is reported and not signed off: the flow's
# timing of the routed netlist with its extracted wires, one corner a session
grade-report: $(FINAL).ok flow/report_grade.tcl
	@rm -f $(BUILD)/report_1g2.txt
	@for corner in ss ff; do $(RELEASE_ENV) SDC_GRADE=1g2 CORNERS=$$corner STAGE_IN=$(FINAL).odb $(PNR) flow/report_grade.tcl \
	  > $(BUILD)/report_1g2_$$corner.log 2>&1 || { tail -20 $(BUILD)/report_1g2_$$corner.log; exit 1; }; done
	@grep '^report_grade:' $(BUILD)/report_1g2.txt

# every check above must fail on a bad input: a cut chain, a scan flop held out of shift, a macro's
# chip enable taken ahead of its scan gating, a macro of an unknown cell, no macro at all, a cell and
# shapes in the keep-out or its band, a grid whose rows reach the band, a blockage that meets the
# grid, a low Vt limit, an open reset, a wrong revision, a missing revision tie, a database without
# its parasitics, a clock gate bypassed, a loop pattern that matches nothing, a missing database,
# doctored views (a LEF obstruction in the square, the outline left open, an undefined layer and
# release 1.2.1's obstructions among them), a final layout with one spare moved, the derivative's
# renamed views doctored (a cell or declaration still named pfe, a shape, pin or label moved), and the testbench
# without its case folder, and power tables doctored line by line or read with the other grade's SRAM figures
BAD := $(BUILD)/bad_inputs
test-back-checks: $(FINAL).ok $(VIEWS)/pfe_func.sdc $(KEEPOUT_BAND).tcl
	@mkdir -p $(BAD)
	sed '0,/\.SI([^)]*)/s//.SI(scan_en)/' $(FINAL).v > $(BAD)/chain_cut.v
	! python3 checks/scan_shift.py --netlist $(BAD)/chain_cut.v --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator "$(NETLIST_SIM)" --work $(BAD)/chain_cut
	sed '0,/\.SE([^)]*)/s//.SE(hsel)/' $(FINAL).v > $(BAD)/shift_held.v
	! python3 checks/scan_shift.py --netlist $(BAD)/shift_held.v --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator "$(NETLIST_SIM)" --work $(BAD)/shift_held
	python3 tests/test_scan_shift.py --netlist $(FINAL).v --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator "$(NETLIST_SIM)" --work $(BAD)/macro_enable
	python3 tests/test_keepout.py --gds $(FINAL).gds --def $(FINAL).def --band $(KEEPOUT_BAND).json --work $(BAD)/keepout
	rm -rf $(BAD)/band_rows && mkdir -p $(BAD)/band_rows/flow
	cp flow/*.tcl $(BAD)/band_rows/flow/
	sed -i 's/^set keepout_stack_reach .*/set keepout_stack_reach 0/' $(BAD)/band_rows/flow/settings.tcl
	cp $(BUILD)/floorplan_plan.tcl $(KEEPOUT_BAND).tcl $(BAD)/band_rows/
	cd $(BAD)/band_rows && $(RELEASE_ENV) BUILD_DIR=. SDC_FILE=$(CURDIR)/$(SDC_FILE) SYNTH_NETLIST=$(CURDIR)/$(NETLIST) \
	  $(PNR) flow/floorplan.tcl > floorplan.log 2>&1 && $(RELEASE_ENV) BUILD_DIR=. SDC_FILE=$(CURDIR)/$(SDC_FILE) \
	  SYNTH_NETLIST=$(CURDIR)/$(NETLIST) STAGE_IN=2_1_floorplan.odb $(PNR) flow/pdn.tcl 2>&1 | \
	  grep 'pdn: [0-9]* grid shapes in the keep-out or its band'
	sed 's/^    - LAYER M5 RECT ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/    - LAYER M5 RECT ( 0 0 ) ( \1 18300 ) ;/' $(FINAL).def > $(BAD)/blockage.def
	$(RELEASE_ENV) BUILD_DIR=$(BAD) CHECK_DEF=$(BAD)/blockage.def $(PNR) checks/router_drc.tcl 2>&1 | grep '^router_drc: FAIL [0-9]* violations'
	! python3 checks/vt_share.py --def $(FINAL).def --limit 1
	sed 's/(rst_n)/(rst_n_open)/g' $(FINAL).v > $(BAD)/reset_open.v
	! python3 checks/xprop.py --netlist $(BAD)/reset_open.v --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator "$(NETLIST_SIM)" --work $(BAD)/reset_open
	! python3 checks/revision_eco.py --netlist $(FINAL).v --revision 0x12 --models $(CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --simulator "$(NETLIST_SIM)" --work $(BAD)/revision_claimed
	sed '/u_revision.bit3_tie_lo /d' $(FINAL).v > $(BAD)/revision_twin.v
	! python3 checks/revision_eco.py --netlist $(BAD)/revision_twin.v --revision $(REVISION) --models $(CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --simulator "$(NETLIST_SIM)" --work $(BAD)/revision_twin
	! $(RELEASE_ENV) STAGE_IN=$(PLACED).odb $(PNR) checks/clock_report.tcl 2>&1 | grep '^clock_report: PASS'
	$(RELEASE_ENV) STAGE_IN=$(FINAL).odb BAD_OUT=$(BAD)/gate_bypassed.odb $(PNR) tests/bypass_clock_gate.tcl > $(BAD)/gate_bypassed.log 2>&1
	cp $(FINAL).spef $(BAD)/gate_bypassed.spef
	$(RELEASE_ENV) BUILD_DIR=$(BAD) STAGE_IN=$(BAD)/gate_bypassed.odb $(PNR) checks/clock_report.tcl 2>&1 | grep '^clock_report: FAIL.*not in the free-clock list'
	! $(RELEASE_ENV) STAGE_IN=$(BAD)/missing.odb $(PNR) checks/loop_report.tcl 2>&1 | grep '^loop_report: PASS'
	mkdir -p $(BAD)/loop_pattern/flow
	cp flow/corners.tcl $(BAD)/loop_pattern/flow/
	sed 's/product_clear/product_clr/' flow/settings.tcl > $(BAD)/loop_pattern/flow/settings.tcl
	cd $(BAD)/loop_pattern && $(RELEASE_ENV) BUILD_DIR=. CONSTRAINTS_DIR=$(CURDIR)/constraints STAGE_IN=$(abspath $(FINAL)).odb \
	  $(PNR) $(CURDIR)/checks/loop_report.tcl 2>&1 | grep '^loop_report: FAIL .*product_clr\* matches no register'
	$(RELEASE_ENV) python3 tests/test_views_check.py --views $(VIEWS) --work $(BAD)/views --pnr "$(PNR)" --tech-lef $(TECH_LEF)
	$(MAKE) --no-print-directory test-lef-pins
	mkdir -p $(BAD)/digest
	sed '0,/- spare_01_aoi21 \([^ ]*\) + FIXED ( \([0-9]*\) /s//- spare_01_aoi21 \1 + FIXED ( 0 /' $(FINAL).def > $(BAD)/digest/6_final.def
	cp $(FINAL).v $(BAD)/digest/6_final.v
	cp $(NETLIST) $(BAD)/digest/1_synth.v
	cd $(BAD)/digest && ! sha256sum --check --strict --quiet $(CURDIR)/$(RELEASE_DIGEST)
	mkdir -p $(BAD)/no_cases
	python3 -c 'import json, sys; design = json.load(open("design.json")); bench = design["bench"]; \
	  bench["plusargs"] = [f"{line} +cases=$(BAD)/no_cases/tests/cases" for line in bench["plusargs"]]; \
	  json.dump(design, open("$(BAD)/no_cases/design.json", "w"), indent=2)'
	sed 's#^design = "design.json"#design = "$(BAD)/no_cases/design.json"#' $(SIGNOFF_CONFIG) > $(BAD)/no_cases/pfe_no_cases.toml
	signoff run $(BAD)/no_cases/pfe_no_cases.toml --only bench --out $(BAD)/no_cases/signoff > $(BAD)/no_cases/signoff.log 2>&1; \
	  grep -q '^SIGNOFF FAIL' $(BAD)/no_cases/signoff.log && grep 'fail run/test=csr.*no case files' $(BAD)/no_cases/signoff.log
	$(MAKE) --no-print-directory test-power-breakdown
	$(MAKE) --no-print-directory test-trial
	$(MAKE) --no-print-directory VARIANT=pfe_compact test-handoff-check
	$(MAKE) --no-print-directory VARIANT=pfe_m128 test-handoff-check test-sram-derate
	@echo "test-back-checks: PASS every check failed on its bad input"

# pfe_m128's constraints stop where a memory's name matches no library cell
test-sram-derate: $(FINAL).ok
	rm -rf $(BAD)/sram_derate && mkdir -p $(BAD)/sram_derate/constraints
	cp constraints/*.sdc $(BAD)/sram_derate/constraints/
	sed -i 's/^set sram_names {fakeram7_128x64 /set sram_names {fakeram7_128x46 /' $(BAD)/sram_derate/constraints/pfe_m128_func.sdc
	$(RELEASE_ENV) BUILD_DIR=$(BAD)/sram_derate CONSTRAINTS_DIR=$(BAD)/sram_derate/constraints \
	  STAGE_IN=$(FINAL).odb $(PNR) checks/loop_report.tcl 2>&1 | \
	  grep 'constraints: no library cell fakeram7_128x46 to derate'


include flow/trial.mk
