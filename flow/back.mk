# clock tree, routing, final views and their checks, included by the Makefile after its placement stages

include tools/sim.mk

BACK_COMMON := flow/corners.tcl constraints/pfe_shift.sdc
FINAL := $(BUILD)/6_final
VIEWS := $(BUILD)/views
ECO_BUILD ?= build/pfe_eco
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := sim/fakeram_256x64.v sim/fakeram7_64x256.v
BACK_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) THREADS=$(THREADS)

.PHONY: cts route final views eco picture signoff back-checks loop-report clock-report vt-share keepout scan-shift xprop \
  revision-eco views-check test-views-check test-back-checks

$(eval $(call stage,4_1_cts,flow/cts.tcl,$(BUILD)/3_4_spares.odb,$(BACK_COMMON)))
$(eval $(call stage,5_3_fill,flow/route.tcl,$(BUILD)/4_1_cts.odb,$(BACK_COMMON)))
$(eval $(call stage,6_final,flow/finish.tcl,$(BUILD)/5_3_fill.odb,$(BACK_COMMON) flow/stream.py))

cts: $(BUILD)/4_1_cts.odb
route: $(BUILD)/5_3_fill.odb
final: $(FINAL).odb

# hand-off views, one corner a session
$(VIEWS)/pfe_ss.lib: $(FINAL).odb flow/views.tcl $(BACK_COMMON)
	$(call timed,7_views_ss,$(BACK_ENV) CORNERS=ss STAGE_IN=$(FINAL).odb $(PNR) flow/views.tcl > $(BUILD)/7_views_ss.log 2>&1)

$(VIEWS)/pfe_ff.lib: $(VIEWS)/pfe_ss.lib
	$(call timed,7_views_ff,$(BACK_ENV) CORNERS=ff STAGE_IN=$(FINAL).odb $(PNR) flow/views.tcl > $(BUILD)/7_views_ff.log 2>&1)

views: $(VIEWS)/pfe_ss.lib $(VIEWS)/pfe_ff.lib

# ECO on the routed database, in a folder of its own, finished like the main run
$(ECO_BUILD)/5_4_eco.odb: $(FINAL).odb flow/eco.tcl $(BACK_COMMON)
	@mkdir -p $(ECO_BUILD)
	env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(ECO_BUILD) THREADS=$(THREADS) STAGE_IN=$(FINAL).odb \
	  $(PNR) flow/eco.tcl > $(ECO_BUILD)/5_4_eco.log 2>&1 || { tail -40 $(ECO_BUILD)/5_4_eco.log; exit 1; }

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/5_4_eco.odb flow/finish.tcl flow/stream.py
	env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(ECO_BUILD) THREADS=$(THREADS) STAGE_IN=$(ECO_BUILD)/5_4_eco.odb \
	  $(PNR) flow/finish.tcl > $(ECO_BUILD)/6_final.log 2>&1 || { tail -40 $(ECO_BUILD)/6_final.log; exit 1; }

eco: $(ECO_BUILD)/6_final.odb

# picture of the final layout for the documents, drawn by OpenROAD without a display
$(BUILD)/layout.png: $(FINAL).odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) openroad -no_init -exit flow/picture.tcl \
	  > $(BUILD)/layout_picture.log 2>&1 || { tail -20 $(BUILD)/layout_picture.log; exit 1; }
	@test -s $@ || { echo "no picture in $@"; exit 1; }

picture: $(BUILD)/layout.png

# Sign-off rebuilds whatever is out of date from synthesis to the GDS and the views, then runs the
# project's layout checks and the whole sign-off run. Both run before either result counts.
signoff: final views picture check-floorplan
	@status=0; $(MAKE) --no-print-directory back-checks || status=1; \
	  signoff run -j $(THREADS) $(SIGNOFF_CONFIG) || status=1; exit $$status

# checks of the final layout, each ending in one result line
# A check passes only when it exits with 0 and prints its result line.
define layout_check
	@$(BACK_ENV) STAGE_IN=$(FINAL).odb $(PNR) checks/$(1).tcl > $(BUILD)/$(1).log 2>&1; status=$$?; \
	  grep -h '^$(1):' $(BUILD)/$(1).log && exit $$status; echo "$(1): FAIL no result, log $(BUILD)/$(1).log"; exit 1
endef

loop-report: $(FINAL).odb
	$(call layout_check,loop_report)

clock-report: $(FINAL).odb
	$(call layout_check,clock_report)

vt-share: $(FINAL).odb
	python3 checks/vt_share.py --def $(FINAL).def

keepout: $(FINAL).odb
	python3 checks/keepout.py --def $(FINAL).def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

scan-shift: $(FINAL).odb
	python3 checks/scan_shift.py --netlist $(FINAL).v --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator "$(NETLIST_SIM)" --work $(BUILD)/scan_shift

xprop: $(FINAL).odb
	python3 checks/xprop.py --netlist $(FINAL).v --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator "$(NETLIST_SIM)" --work $(BUILD)/xprop

# ID register read from the final netlist, as built and with every revision bit moved to its other tie
REVISION := 0x11
revision-eco: $(FINAL).odb
	python3 checks/revision_eco.py --netlist $(FINAL).v --revision $(REVISION) --models $(CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --simulator "$(NETLIST_SIM)" --work $(BUILD)/revision_eco

# hand-off views read back against the final netlist and its routed timing
views-check: $(VIEWS)/pfe_ff.lib
	@$(BACK_ENV) python3 checks/views_check.py --views $(VIEWS) --work $(BUILD)/views_check --report $(BUILD)/views_check.txt \
	  --pnr "$(PNR)" > $(BUILD)/views_check.log 2>&1; status=$$?; \
	  grep -h '^views_check:' $(BUILD)/views_check.log && exit $$status; echo "views_check: FAIL no result, log $(BUILD)/views_check.log"; exit 1

back-checks: loop-report clock-report vt-share keepout scan-shift xprop revision-eco views-check

# every check above must fail on a bad input: a cut chain, a scan flop held out of shift, a cell in
# the keep-out, a low Vt limit, an open reset, a wrong revision, a missing revision tie, a database
# without its parasitics, a clock gate bypassed, a loop pattern that matches nothing, a missing
# database, and doctored views (a dropped LEF pin, shifted or swapped models, a constraint that
# matches nothing, missing parasitics)
BAD := $(BUILD)/bad_inputs
test-back-checks: $(FINAL).odb $(VIEWS)/pfe_ff.lib
	@mkdir -p $(BAD)
	sed '0,/\.SI([^)]*)/s//.SI(scan_en)/' $(FINAL).v > $(BAD)/chain_cut.v
	! python3 checks/scan_shift.py --netlist $(BAD)/chain_cut.v --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator "$(NETLIST_SIM)" --work $(BAD)/chain_cut
	sed '0,/\.SE([^)]*)/s//.SE(hsel)/' $(FINAL).v > $(BAD)/shift_held.v
	! python3 checks/scan_shift.py --netlist $(BAD)/shift_held.v --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator "$(NETLIST_SIM)" --work $(BAD)/shift_held
	sed '0,/+ PLACED ( [0-9]* [0-9]* )/s//+ PLACED ( 2000 2000 )/' $(FINAL).def > $(BAD)/keepout.def
	! python3 checks/keepout.py --def $(BAD)/keepout.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	! python3 checks/vt_share.py --def $(FINAL).def --limit 1
	sed 's/(rst_n)/(rst_n_open)/g' $(FINAL).v > $(BAD)/reset_open.v
	! python3 checks/xprop.py --netlist $(BAD)/reset_open.v --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator "$(NETLIST_SIM)" --work $(BAD)/reset_open
	! python3 checks/revision_eco.py --netlist $(FINAL).v --revision 0x12 --models $(CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --simulator "$(NETLIST_SIM)" --work $(BAD)/revision_claimed
	sed '/u_revision.bit3_tie_lo /d' $(FINAL).v > $(BAD)/revision_twin.v
	! python3 checks/revision_eco.py --netlist $(BAD)/revision_twin.v --revision $(REVISION) --models $(CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --simulator "$(NETLIST_SIM)" --work $(BAD)/revision_twin
	! $(BACK_ENV) STAGE_IN=$(PLACED).odb $(PNR) checks/clock_report.tcl 2>&1 | grep '^clock_report: PASS'
	$(BACK_ENV) STAGE_IN=$(FINAL).odb BAD_OUT=$(BAD)/gate_bypassed.odb $(PNR) tests/bypass_clock_gate.tcl > $(BAD)/gate_bypassed.log 2>&1
	cp $(FINAL).spef $(BAD)/gate_bypassed.spef
	$(BACK_ENV) BUILD_DIR=$(BAD) STAGE_IN=$(BAD)/gate_bypassed.odb $(PNR) checks/clock_report.tcl 2>&1 | grep '^clock_report: FAIL.*not in the free-clock list'
	! $(BACK_ENV) STAGE_IN=$(BAD)/missing.odb $(PNR) checks/loop_report.tcl 2>&1 | grep '^loop_report: PASS'
	mkdir -p $(BAD)/loop_pattern/flow
	cp flow/corners.tcl $(BAD)/loop_pattern/flow/
	sed 's/product_clear/product_clr/' flow/settings.tcl > $(BAD)/loop_pattern/flow/settings.tcl
	cd $(BAD)/loop_pattern && $(BACK_ENV) BUILD_DIR=. CONSTRAINTS_DIR=$(CURDIR)/constraints STAGE_IN=$(abspath $(FINAL)).odb \
	  $(PNR) $(CURDIR)/checks/loop_report.tcl 2>&1 | grep '^loop_report: FAIL .*product_clr\* matches no register'
	$(BACK_ENV) python3 tests/test_views_check.py --views $(VIEWS) --work $(BAD)/views --pnr "$(PNR)"
	@echo "test-back-checks: PASS every check failed on its bad input"
