# release 1.2: the metal change on the frozen design's final database, its views and the checks of the
# shipped layout, included by flow/back.mk

SHIP := build/pfe_1_2
SHIP_SRC := $(SHIP)/src
SHIP_FINAL := $(SHIP)/6_final
SHIP_NETLIST := $(SHIP)/1_synth.v
SHIP_RTL := $(patsubst rtl/%,$(SHIP_SRC)/rtl/%,$(RTL))
SHIP_CONFIG := signoff/pfe_1_2.toml
VIEWS := $(SHIP)/views
SHIP_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(SHIP) THREADS=$(THREADS)

ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_EDITS := eco/metal_edits.toml
ECO_SCRIPTS := flow/metal_eco.py flow/eco_edit.tcl flow/eco_route.tcl flow/eco_load.tcl flow/settings.tcl
FROZEN_SOURCES := $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.py)
CELL_LEFS_AND_MACROS := $(CELL_LEFS) $(MACRO_LEFS)
REVISION := 0x12
FROZEN_REVISION := 0x11

.PHONY: eco-src eco-synth eco-stage eco-final views picture signoff signoff-frozen signoff-shipped back-checks \
  loop-report clock-report vt-share keepout scan-shift xprop revision-eco revision-frozen eco-paths views-check \
  test-back-checks

define timed_in
	@start=$$(date +%s); $(3) || { tail -40 $(1)/$(2).log; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(1)/times.txt
endef

# frozen sources copied afresh and patched, with the cases from the patched generator
$(SHIP)/src.sha: $(FROZEN_SOURCES) $(ECO_PATCHES) flow/eco_patch.py FORCE
	$(call content,$@,$(FROZEN_SOURCES) $(ECO_PATCHES) flow/eco_patch.py,)

$(SHIP)/src.ok: $(SHIP)/src.sha
	@rm -f $@
	$(call timed_in,$(SHIP),eco_patch,python3 flow/eco_patch.py --sources rtl tb model --patches $(ECO_PATCHES) \
	  --out $(SHIP_SRC) --cases model/gen_cases.py --cases-root tests/cases --stamp $(SHIP)/src.files > $(SHIP)/eco_patch.log 2>&1)
	@grep '^eco_patch:' $(SHIP)/eco_patch.log
	@touch $@

eco-src: $(SHIP)/src.ok

# synthesis of the patched RTL, the reference of the change's equivalence
$(SHIP)/1_synth.sha: $(SHIP)/src.ok tools/synth.tcl $(SDC_FILE) FORCE
	$(call content,$@,$(SHIP_RTL) tools/synth.tcl $(SDC_FILE),$(SYNTH) $(SYNTH_EFFORT))

$(SHIP_NETLIST): $(SHIP)/1_synth.sha
	$(call timed_in,$(SHIP),1_synth,env SYNTH_DIR=$(SHIP)/synth PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  RTL_FILES="$(SHIP_RTL)" SYNTH_NETLIST=$@ SDC_FILE=$(SDC_FILE) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH) > $(SHIP)/1_synth.log 2>&1)

eco-synth: $(SHIP_NETLIST)

# metal-only change on the frozen design's final layout, from the edit list, then a database of
# the spliced DEF
$(SHIP)/5_5_eco.sha: $(FINAL).ok $(ECO_EDITS) $(ECO_SCRIPTS) FORCE
	$(call content,$@,$(FINAL).def $(ECO_EDITS) $(ECO_SCRIPTS),$(PNR))

$(SHIP)/5_5_eco.odb: $(SHIP)/5_5_eco.sha
	$(call timed_in,$(SHIP),5_5_eco,$(SHIP_ENV) python3 flow/metal_eco.py --patch $(ECO_EDITS) --base-def $(FINAL).def \
	  --lef $(CELL_LEFS_AND_MACROS) --work $(SHIP)/eco --out $(SHIP)/5_5_eco.def --report $(SHIP)/5_5_eco.txt \
	  --pnr "$(PNR)" > $(SHIP)/5_5_eco.log 2>&1 && \
	  $(SHIP_ENV) ECO_DEF=$(SHIP)/5_5_eco.def $(PNR) flow/eco_load.tcl >> $(SHIP)/5_5_eco.log 2>&1)

$(SHIP)/6_final.sha: $(SHIP)/5_5_eco.odb flow/finish.tcl $(STAGE_COMMON) $(BACK_COMMON) flow/stream.py FORCE
	$(call content,$@,$(SHIP)/5_5_eco.odb flow/finish.tcl $(STAGE_COMMON) $(BACK_COMMON) flow/stream.py,$(PNR))

$(SHIP_FINAL).odb: $(SHIP)/6_final.sha
	$(call timed_in,$(SHIP),6_final,$(SHIP_ENV) SDC_FILE=$(SDC_FILE) STAGE_IN=$(SHIP)/5_5_eco.odb \
	  $(PNR) flow/finish.tcl > $(SHIP)/6_final.log 2>&1)

eco-stage: $(SHIP)/5_5_eco.odb
eco-final: $(SHIP_FINAL).odb

# hand-off views of the shipped layout, one corner a session
$(VIEWS)/pfe_ss.lib: $(SHIP_FINAL).odb flow/views.tcl $(BACK_COMMON)
	$(call timed_in,$(SHIP),7_views_ss,$(SHIP_ENV) CORNERS=ss STAGE_IN=$(SHIP_FINAL).odb $(PNR) flow/views.tcl > $(SHIP)/7_views_ss.log 2>&1)

$(VIEWS)/pfe_ff.lib: $(VIEWS)/pfe_ss.lib
	$(call timed_in,$(SHIP),7_views_ff,$(SHIP_ENV) CORNERS=ff STAGE_IN=$(SHIP_FINAL).odb $(PNR) flow/views.tcl > $(SHIP)/7_views_ff.log 2>&1)

views: $(VIEWS)/pfe_ss.lib $(VIEWS)/pfe_ff.lib

# pictures of the shipped layout for the documents, drawn without a display
$(SHIP)/layout.png: $(SHIP_FINAL).odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(SHIP) openroad -no_init -exit flow/picture.tcl \
	  > $(SHIP)/layout_picture.log 2>&1 || { tail -20 $(SHIP)/layout_picture.log; exit 1; }
	@test -s $@ || { echo "no picture in $@"; exit 1; }

# the metal change's nets and spares over the frozen wires in the north half
ECO_PICTURE_AREA := 66,98,116,144
$(SHIP)/layout_eco.png: $(SHIP_FINAL).odb flow/picture_eco.py
	klayout -zz -r flow/picture_eco.py -rd def_file=$(SHIP_FINAL).def -rd "lef_files=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd changed=$(SHIP)/eco/changed.txt -rd area=$(ECO_PICTURE_AREA) -rd png=$@ \
	  -rd "spares=$$(awk '/^spare /{print $$3} /^tie /{sub(/:$$/, "", $$3); print "u_ahb_regs.u_revision.bit" $$3 "_tie_hi u_ahb_regs.u_revision.bit" $$3 "_tie_lo"}' $(SHIP)/5_5_eco.txt | tr '\n' ' ')" \
	  > $(SHIP)/layout_eco.log 2>&1 || { tail -20 $(SHIP)/layout_eco.log; exit 1; }

picture: $(SHIP)/layout.png $(SHIP)/layout_eco.png

# Sign-off rebuilds whatever is out of date, from synthesis of the frozen design to the shipped GDS
# and views, then runs the project's layout checks and the whole sign-off of each configuration.
# Every part runs before any result counts.
signoff: final eco-final eco-synth views picture check-floorplan
	@status=0; $(MAKE) --no-print-directory back-checks || status=1; \
	  $(MAKE) --no-print-directory signoff-frozen || status=1; \
	  $(MAKE) --no-print-directory signoff-shipped || status=1; exit $$status

signoff-frozen:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --out build/signoff/pfe

signoff-shipped:
	signoff run -j $(THREADS) $(SHIP_CONFIG) --out build/signoff/pfe_1_2

# checks of the shipped layout, each ending in one result line
# A check passes only when it exits with 0 and prints its result line.
define layout_check
	@$(SHIP_ENV) STAGE_IN=$(SHIP_FINAL).odb $(PNR) checks/$(1).tcl > $(SHIP)/$(1).log 2>&1; status=$$?; \
	  grep -h '^$(1):' $(SHIP)/$(1).log && exit $$status; echo "$(1): FAIL no result, log $(SHIP)/$(1).log"; exit 1
endef

loop-report: $(SHIP_FINAL).odb
	$(call layout_check,loop_report)

clock-report: $(SHIP_FINAL).odb
	$(call layout_check,clock_report)

vt-share: $(SHIP_FINAL).odb
	python3 checks/vt_share.py --def $(SHIP_FINAL).def

keepout: $(SHIP_FINAL).odb
	python3 checks/keepout.py --def $(SHIP_FINAL).def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

scan-shift: $(SHIP_FINAL).odb
	python3 checks/scan_shift.py --netlist $(SHIP_FINAL).v --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator "$(NETLIST_SIM)" --work $(SHIP)/scan_shift

xprop: $(SHIP_FINAL).odb
	python3 checks/xprop.py --netlist $(SHIP_FINAL).v --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator "$(NETLIST_SIM)" --work $(SHIP)/xprop

# ID register read from each final netlist, as built and with every revision bit moved to its other tie
revision-eco: $(SHIP_FINAL).odb
	python3 checks/revision_eco.py --netlist $(SHIP_FINAL).v --revision $(REVISION) --models $(CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --simulator "$(NETLIST_SIM)" --work $(SHIP)/revision_eco

revision-frozen: $(FINAL).ok
	python3 checks/revision_eco.py --netlist $(FINAL).v --revision $(FROZEN_REVISION) --models $(CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --simulator "$(NETLIST_SIM)" --work $(SHIP)/revision_frozen

# worst paths through the nets that the metal change routed
eco-paths: $(SHIP_FINAL).odb
	$(call layout_check,eco_paths)

# hand-off views read back against the shipped netlist and its routed timing
views-check: $(VIEWS)/pfe_ff.lib
	@$(SHIP_ENV) python3 checks/views_check.py --views $(VIEWS) --work $(SHIP)/views_check --report $(SHIP)/views_check.txt \
	  --pnr "$(PNR)" > $(SHIP)/views_check.log 2>&1; status=$$?; \
	  grep -h '^views_check:' $(SHIP)/views_check.log && exit $$status; echo "views_check: FAIL no result, log $(SHIP)/views_check.log"; exit 1

back-checks: loop-report clock-report vt-share keepout scan-shift xprop revision-eco revision-frozen eco-paths views-check

# every check above must fail on a bad input: a cut chain, a scan flop held out of shift, a cell in
# the keep-out, a low Vt limit, an open reset, a wrong revision, a missing revision tie, a database
# without its parasitics, a clock gate bypassed, a loop pattern that matches nothing, a missing
# database, doctored views (a dropped LEF pin, shifted or swapped models, a constraint that
# matches nothing, missing parasitics), a patch net missing from the netlist, a frozen layout with
# one spare moved, an edit asking for a spare kind that the layout lacks, a tie already where the
# edit would move it, a source patch whose context has changed, and the change's testbench without
# its case folder
BAD := $(SHIP)/bad_inputs
test-back-checks: $(SHIP_FINAL).odb $(VIEWS)/pfe_ff.lib
	@mkdir -p $(BAD)
	sed '0,/\.SI([^)]*)/s//.SI(scan_en)/' $(SHIP_FINAL).v > $(BAD)/chain_cut.v
	! python3 checks/scan_shift.py --netlist $(BAD)/chain_cut.v --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator "$(NETLIST_SIM)" --work $(BAD)/chain_cut
	sed '0,/\.SE([^)]*)/s//.SE(hsel)/' $(SHIP_FINAL).v > $(BAD)/shift_held.v
	! python3 checks/scan_shift.py --netlist $(BAD)/shift_held.v --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator "$(NETLIST_SIM)" --work $(BAD)/shift_held
	sed '0,/+ PLACED ( [0-9]* [0-9]* )/s//+ PLACED ( 2000 2000 )/' $(SHIP_FINAL).def > $(BAD)/keepout.def
	! python3 checks/keepout.py --def $(BAD)/keepout.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	! python3 checks/vt_share.py --def $(SHIP_FINAL).def --limit 1
	sed 's/(rst_n)/(rst_n_open)/g' $(SHIP_FINAL).v > $(BAD)/reset_open.v
	! python3 checks/xprop.py --netlist $(BAD)/reset_open.v --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --simulator "$(NETLIST_SIM)" --work $(BAD)/reset_open
	! python3 checks/revision_eco.py --netlist $(SHIP_FINAL).v --revision $(FROZEN_REVISION) --models $(CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --simulator "$(NETLIST_SIM)" --work $(BAD)/revision_claimed
	sed '/u_revision.bit3_tie_lo /d' $(SHIP_FINAL).v > $(BAD)/revision_twin.v
	! python3 checks/revision_eco.py --netlist $(BAD)/revision_twin.v --revision $(REVISION) --models $(CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --simulator "$(NETLIST_SIM)" --work $(BAD)/revision_twin
	! $(SHIP_ENV) STAGE_IN=$(PLACED).odb $(PNR) checks/clock_report.tcl 2>&1 | grep '^clock_report: PASS'
	$(SHIP_ENV) STAGE_IN=$(SHIP_FINAL).odb BAD_OUT=$(BAD)/gate_bypassed.odb $(PNR) tests/bypass_clock_gate.tcl > $(BAD)/gate_bypassed.log 2>&1
	cp $(SHIP_FINAL).spef $(BAD)/gate_bypassed.spef
	$(SHIP_ENV) BUILD_DIR=$(BAD) STAGE_IN=$(BAD)/gate_bypassed.odb $(PNR) checks/clock_report.tcl 2>&1 | grep '^clock_report: FAIL.*not in the free-clock list'
	! $(SHIP_ENV) STAGE_IN=$(BAD)/missing.odb $(PNR) checks/loop_report.tcl 2>&1 | grep '^loop_report: PASS'
	mkdir -p $(BAD)/loop_pattern/flow
	cp flow/corners.tcl $(BAD)/loop_pattern/flow/
	sed 's/product_clear/product_clr/' flow/settings.tcl > $(BAD)/loop_pattern/flow/settings.tcl
	cd $(BAD)/loop_pattern && $(SHIP_ENV) BUILD_DIR=. CONSTRAINTS_DIR=$(CURDIR)/constraints STAGE_IN=$(abspath $(SHIP_FINAL)).odb \
	  $(PNR) $(CURDIR)/checks/loop_report.tcl 2>&1 | grep '^loop_report: FAIL .*product_clr\* matches no register'
	$(SHIP_ENV) python3 tests/test_views_check.py --views $(VIEWS) --work $(BAD)/views --pnr "$(PNR)"
	mkdir -p $(BAD)/eco_paths/eco
	echo no_such_net > $(BAD)/eco_paths/eco/changed.txt
	$(SHIP_ENV) BUILD_DIR=$(BAD)/eco_paths STAGE_IN=$(SHIP_FINAL).odb $(PNR) checks/eco_paths.tcl 2>&1 | grep '^eco_paths: FAIL net no_such_net'
	mkdir -p $(BAD)/frozen
	sed '0,/- spare_01_aoi21 \([^ ]*\) + FIXED ( \([0-9]*\) /s//- spare_01_aoi21 \1 + FIXED ( 0 /' $(FINAL).def > $(BAD)/frozen/6_final.def
	cp $(FINAL).v $(BAD)/frozen/6_final.v
	cd $(BAD)/frozen && ! sha256sum --check --strict --quiet $(CURDIR)/$(FROZEN_DIGEST)
	sed 's/kind = "nor2"/kind = "nor3"/' $(ECO_EDITS) > $(BAD)/eco_no_spare.toml
	python3 flow/metal_eco.py --patch $(BAD)/eco_no_spare.toml --base-def $(FINAL).def --lef $(CELL_LEFS_AND_MACROS) \
	  --work $(BAD)/eco_no_spare --out $(BAD)/eco_no_spare.def --report $(BAD)/eco_no_spare.txt --pnr false 2>&1 | grep 'no free spare of kind nor3'
	sed '0,/to = "lo"/s//to = "hi"/' $(ECO_EDITS) > $(BAD)/eco_tie_held.toml
	python3 flow/metal_eco.py --patch $(BAD)/eco_tie_held.toml --base-def $(FINAL).def --lef $(CELL_LEFS_AND_MACROS) \
	  --work $(BAD)/eco_tie_held --out $(BAD)/eco_tie_held.def --report $(BAD)/eco_tie_held.txt --pnr false 2>&1 | grep 'tie moves give revision 0x13, not 0x12'
	sed '0,/^   logic        capture_write;/s//   logic        capture_writes;/' eco/rtl.patch > $(BAD)/context.patch
	python3 flow/eco_patch.py --sources rtl tb model --patches $(BAD)/context.patch --out $(BAD)/context/src \
	  --cases model/gen_cases.py --cases-root tests/cases --stamp $(BAD)/context.files 2>&1 | grep 'context.patch does not apply exactly.*FAILED'
	mkdir -p $(BAD)/no_cases
	sed 's#+cases=$(SHIP_SRC)/tests/cases#+cases=$(BAD)/no_cases/tests/cases#' eco/design.json > $(BAD)/no_cases/design.json
	sed 's#^design = "eco/design.json"#design = "$(BAD)/no_cases/design.json"#' $(SHIP_CONFIG) > $(BAD)/no_cases/pfe_no_cases.toml
	signoff run $(BAD)/no_cases/pfe_no_cases.toml --only bench --out $(BAD)/no_cases/signoff > $(BAD)/no_cases/signoff.log 2>&1; \
	  grep -q '^SIGNOFF FAIL' $(BAD)/no_cases/signoff.log && grep 'fail run/test=csr,.*no case files' $(BAD)/no_cases/signoff.log
	@echo "test-back-checks: PASS every check failed on its bad input"
