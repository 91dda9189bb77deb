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

.PHONY: base eco-stage eco-paths revision-base cts route final views eco picture signoff back-checks loop-report clock-report vt-share keepout scan-shift xprop \
  revision-eco views-check test-views-check test-back-checks

$(eval $(call stage,4_1_cts,flow/cts.tcl,$(BUILD)/3_4_spares.odb,$(BACK_COMMON)))
$(eval $(call stage,5_3_fill,flow/route.tcl,$(BUILD)/4_1_cts.odb,$(BACK_COMMON)))

# base layers of release 1.2: release 1.1's final layout, rebuilt by its own commit's flow and held
# to the digest of its DEF and netlist
BASE_COMMIT := 35ad37d7828deead2491cdb06b60fbc4cfa312c7
BASE_DIR := build/base_1_1
BASE_FINAL := $(BASE_DIR)/src/build/pfe/6_final
BASE_DIGEST := flow/base_release_1_1.sha256
BASE_REVISION := 0x11

# A shallow clone fetches the commit first.
$(BASE_DIR)/src/Makefile:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || \
	  { test "$$(git rev-parse --is-shallow-repository 2>/dev/null)" = true && git fetch --quiet origin $(BASE_COMMIT); } || true
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { echo "base: release 1.1 (commit $(BASE_COMMIT)) is not in this" \
	  "checkout's history, so its base layers cannot be rebuilt and nothing is built in their place; clone with history"; exit 1; }
	rm -rf $(BASE_DIR)/src
	mkdir -p $(BASE_DIR)/src
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src

# The base's own make runs without this one's settings, so that it builds exactly what release 1.1 built.
$(BASE_DIR)/base.ok: $(BASE_DIR)/src/Makefile $(BASE_DIGEST)
	@rm -f $@
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(BASE_DIR)/src final > $(BASE_DIR)/make.log 2>&1 || \
	  { tail -40 $(BASE_DIR)/make.log; echo "base: the release 1.1 flow failed, log $(BASE_DIR)/make.log"; exit 1; }
	@cd $(dir $(BASE_FINAL)) && sha256sum --check --strict $(CURDIR)/$(BASE_DIGEST) || \
	  { echo "base: the rebuilt base layers differ from release 1.1's digest, so the metal change stops"; exit 1; }
	touch $@

base: $(BASE_DIR)/base.ok

# metal-only change on the base layers, from the patch list, then a database of the spliced DEF
ECO_PATCH := flow/eco_release_1_2.toml
ECO_SCRIPTS := flow/metal_eco.py flow/eco_edit.tcl flow/eco_route.tcl flow/eco_load.tcl flow/settings.tcl
CELL_LEFS_AND_MACROS := $(CELL_LEFS) $(MACRO_LEFS)

$(BUILD)/5_5_eco.sha: $(BASE_DIR)/base.ok $(ECO_PATCH) $(ECO_SCRIPTS) FORCE
	$(call content,$@,$(BASE_FINAL).def $(ECO_PATCH) $(ECO_SCRIPTS),$(PNR))

$(BUILD)/5_5_eco.odb: $(BUILD)/5_5_eco.sha
	$(call timed,5_5_eco,$(BACK_ENV) python3 flow/metal_eco.py --patch $(ECO_PATCH) --base-def $(BASE_FINAL).def \
	  --lef $(CELL_LEFS_AND_MACROS) --work $(BUILD)/eco --out $(BUILD)/5_5_eco.def --report $(BUILD)/5_5_eco.txt \
	  --pnr "$(PNR)" > $(BUILD)/5_5_eco.log 2>&1 && \
	  $(BACK_ENV) ECO_DEF=$(BUILD)/5_5_eco.def $(PNR) flow/eco_load.tcl >> $(BUILD)/5_5_eco.log 2>&1)

$(eval $(call stage,6_final,flow/finish.tcl,$(BUILD)/5_5_eco.odb,$(BACK_COMMON) flow/stream.py))

# The tree and routing of rtl/ from scratch stay as targets for a future base-layer build; the
# final layout of this release is the metal change above.
cts: $(BUILD)/4_1_cts.odb
route: $(BUILD)/5_3_fill.odb
eco-stage: $(BUILD)/5_5_eco.odb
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

# the metal change's nets and spares over the base's wires in the north half
ECO_PICTURE_AREA := 66,98,116,144
$(BUILD)/layout_eco.png: $(FINAL).odb flow/picture_eco.py
	klayout -zz -r flow/picture_eco.py -rd def_file=$(FINAL).def -rd "lef_files=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd changed=$(BUILD)/eco/changed.txt -rd area=$(ECO_PICTURE_AREA) -rd png=$@ \
	  -rd "spares=$$(awk '/^spare /{print $$3} /^tie /{sub(/:$$/, "", $$3); print "u_ahb_regs.u_revision.bit" $$3 "_tie_hi u_ahb_regs.u_revision.bit" $$3 "_tie_lo"}' $(BUILD)/5_5_eco.txt | tr '\n' ' ')" \
	  > $(BUILD)/layout_eco.log 2>&1 || { tail -20 $(BUILD)/layout_eco.log; exit 1; }

picture: $(BUILD)/layout.png $(BUILD)/layout_eco.png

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
REVISION := 0x12
revision-eco: $(FINAL).odb
	python3 checks/revision_eco.py --netlist $(FINAL).v --revision $(REVISION) --models $(CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --simulator "$(NETLIST_SIM)" --work $(BUILD)/revision_eco

# the base layers' netlist still reads release 1.1's revision
revision-base: $(BASE_DIR)/base.ok
	python3 checks/revision_eco.py --netlist $(BASE_FINAL).v --revision $(BASE_REVISION) --models $(CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --simulator "$(NETLIST_SIM)" --work $(BUILD)/revision_base

# worst paths through the nets that the metal change routed
eco-paths: $(FINAL).odb
	$(call layout_check,eco_paths)

# hand-off views read back against the final netlist and its routed timing
views-check: $(VIEWS)/pfe_ff.lib
	@$(BACK_ENV) python3 checks/views_check.py --views $(VIEWS) --work $(BUILD)/views_check --report $(BUILD)/views_check.txt \
	  --pnr "$(PNR)" > $(BUILD)/views_check.log 2>&1; status=$$?; \
	  grep -h '^views_check:' $(BUILD)/views_check.log && exit $$status; echo "views_check: FAIL no result, log $(BUILD)/views_check.log"; exit 1

back-checks: loop-report clock-report vt-share keepout scan-shift xprop revision-eco revision-base eco-paths views-check

# every check above must fail on a bad input: a cut chain, a scan flop held out of shift, a cell in
# the keep-out, a low Vt limit, an open reset, a wrong revision, a missing revision tie, a database
# without its parasitics, a clock gate bypassed, a loop pattern that matches nothing, a missing
# database, doctored views (a dropped LEF pin, shifted or swapped models, a constraint that
# matches nothing, missing parasitics), a patch net missing from the netlist, a base with one
# spare moved, a patch asking for a spare kind that the base lacks, and a tie already where the
# patch would move it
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
	! python3 checks/revision_eco.py --netlist $(FINAL).v --revision $(BASE_REVISION) --models $(CELL_MODELS) \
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
	mkdir -p $(BAD)/eco_paths/eco
	echo no_such_net > $(BAD)/eco_paths/eco/changed.txt
	$(BACK_ENV) BUILD_DIR=$(BAD)/eco_paths STAGE_IN=$(FINAL).odb $(PNR) checks/eco_paths.tcl 2>&1 | grep '^eco_paths: FAIL net no_such_net'
	mkdir -p $(BAD)/base
	sed '0,/- spare_01_aoi21 \([^ ]*\) + FIXED ( \([0-9]*\) /s//- spare_01_aoi21 \1 + FIXED ( 0 /' $(BASE_FINAL).def > $(BAD)/base/6_final.def
	cp $(BASE_FINAL).v $(BAD)/base/6_final.v
	cd $(BAD)/base && ! sha256sum --check --strict --quiet $(CURDIR)/$(BASE_DIGEST)
	sed 's/kind = "nor2"/kind = "nor3"/' $(ECO_PATCH) > $(BAD)/eco_no_spare.toml
	python3 flow/metal_eco.py --patch $(BAD)/eco_no_spare.toml --base-def $(BASE_FINAL).def --lef $(CELL_LEFS_AND_MACROS) \
	  --work $(BAD)/eco_no_spare --out $(BAD)/eco_no_spare.def --report $(BAD)/eco_no_spare.txt --pnr false 2>&1 | grep 'no free spare of kind nor3'
	sed '0,/to = "lo"/s//to = "hi"/' $(ECO_PATCH) > $(BAD)/eco_tie_held.toml
	python3 flow/metal_eco.py --patch $(BAD)/eco_tie_held.toml --base-def $(BASE_FINAL).def --lef $(CELL_LEFS_AND_MACROS) \
	  --work $(BAD)/eco_tie_held --out $(BAD)/eco_tie_held.def --report $(BAD)/eco_tie_held.txt --pnr false 2>&1 | grep 'tie moves give revision 0x13, not 0x12'
	@echo "test-back-checks: PASS every check failed on its bad input"
