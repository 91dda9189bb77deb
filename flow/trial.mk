# metal-change tooling, run on the release's final database through a trial change that is never
# shipped: a source patch, an edit list with spares and revision ties, routed in its own folder,
# included by flow/release.mk

TRIAL := build/pfe_trial
TRIAL_CASE := tests/cases/eco_trial_1_8
TRIAL_SRC := $(TRIAL)/src
TRIAL_FINAL := $(TRIAL)/6_final
TRIAL_PATCHES := $(sort $(wildcard $(TRIAL_CASE)/*.patch))
TRIAL_EDITS := $(TRIAL_CASE)/metal_edits.toml
TRIAL_REVISION := 0x15
TRIAL_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(TRIAL) THREADS=$(THREADS)
ECO_SCRIPTS := flow/metal_eco.py flow/eco_edit.tcl flow/eco_route.tcl flow/eco_load.tcl flow/settings.tcl
SOURCES := $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.py)
CELL_LEFS_AND_MACROS := $(CELL_LEFS) $(MACRO_LEFS)
TRIAL_RTL := $(patsubst rtl/%,$(TRIAL_SRC)/rtl/%,$(RTL))
TRIAL_NETLIST := $(TRIAL)/1_synth.v
TRIAL_BAD := $(TRIAL)/bad_inputs

.PHONY: trial trial-model trial-bench trial-src trial-synth trial-stage trial-final trial-revision trial-paths trial-equiv \
  test-trial

# release sources copied afresh and patched, with the cases from the patched generator
$(TRIAL)/src.sha: $(SOURCES) $(TRIAL_PATCHES) flow/eco_patch.py FORCE
	$(call content,$@,$(SOURCES) $(TRIAL_PATCHES) flow/eco_patch.py,)

$(TRIAL)/src.ok: $(TRIAL)/src.sha
	@rm -f $@
	$(call timed_in,$(TRIAL),eco_patch,python3 flow/eco_patch.py --sources rtl tb model --patches $(TRIAL_PATCHES) \
	  --out $(TRIAL_SRC) --cases model/gen_cases.py --cases-root tests/cases --stamp $(TRIAL)/src.files > $(TRIAL)/eco_patch.log 2>&1)
	@grep '^eco_patch:' $(TRIAL)/eco_patch.log
	@touch $@

trial-src: $(TRIAL)/src.ok

# synthesis of the patched RTL, whose stages guide the trial's equivalence
$(TRIAL)/1_synth.sha: $(TRIAL)/src.ok tools/synth.tcl $(SDC_FILE) FORCE
	$(call content,$@,$(TRIAL_RTL) tools/synth.tcl $(SDC_FILE),$(SYNTH) $(SYNTH_EFFORT))

$(TRIAL_NETLIST): $(TRIAL)/1_synth.sha
	$(call timed_in,$(TRIAL),1_synth,env SYNTH_DIR=$(TRIAL)/synth PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SRAM_MACROS="$(SRAM_MACROS)" \
	  RTL_FILES="$(TRIAL_RTL)" SYNTH_NETLIST=$@ SDC_FILE=$(SDC_FILE) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH) > $(TRIAL)/1_synth.log 2>&1)

trial-synth: $(TRIAL_NETLIST)

# metal-only change on the release's final layout from the edit list, then a database of the
# spliced DEF, finished like the main run
$(TRIAL)/5_5_eco.sha: $(FINAL).ok $(TRIAL)/src.ok $(TRIAL_EDITS) $(ECO_SCRIPTS) FORCE
	$(call content,$@,$(FINAL).def $(TRIAL_EDITS) $(ECO_SCRIPTS),$(PNR))

$(TRIAL)/5_5_eco.odb: $(TRIAL)/5_5_eco.sha
	$(call timed_in,$(TRIAL),5_5_eco,$(TRIAL_ENV) python3 flow/metal_eco.py --patch $(TRIAL_EDITS) --base-def $(FINAL).def \
	  --lef $(CELL_LEFS_AND_MACROS) --work $(TRIAL)/eco --out $(TRIAL)/5_5_eco.def --report $(TRIAL)/5_5_eco.txt \
	  --pnr "$(PNR)" > $(TRIAL)/5_5_eco.log 2>&1 && \
	  $(TRIAL_ENV) ECO_DEF=$(TRIAL)/5_5_eco.def $(PNR) flow/eco_load.tcl >> $(TRIAL)/5_5_eco.log 2>&1)

$(TRIAL)/6_final.sha: $(TRIAL)/5_5_eco.odb flow/finish.tcl $(STAGE_COMMON) $(BACK_COMMON) flow/stream.py FORCE
	$(call content,$@,$(TRIAL)/5_5_eco.odb flow/finish.tcl $(STAGE_COMMON) $(BACK_COMMON) flow/stream.py,$(PNR))

$(TRIAL_FINAL).odb: $(TRIAL)/6_final.sha
	$(call timed_in,$(TRIAL),6_final,$(TRIAL_ENV) SDC_FILE=$(SDC_FILE) STAGE_IN=$(TRIAL)/5_5_eco.odb \
	  $(PNR) flow/finish.tcl > $(TRIAL)/6_final.log 2>&1)

trial-stage: $(TRIAL)/5_5_eco.odb
trial-final: $(TRIAL_FINAL).odb

# ID register of the trial's netlist, the worst paths through the nets that it routed, and its
# final netlist against the patched RTL, with scan_en held at 0
trial-revision: $(TRIAL_FINAL).odb
	$(call timed_in,$(TRIAL),revision,python3 checks/revision_eco.py --netlist $(TRIAL_FINAL).v --revision $(TRIAL_REVISION) \
	  --models $(CELL_MODELS) --macro-models $(MACRO_MODELS) --simulator "$(NETLIST_SIM)" --work $(TRIAL)/revision \
	  > $(TRIAL)/revision.log 2>&1)
	@grep -h '^revision_eco:' $(TRIAL)/revision.log

trial-paths: $(TRIAL_FINAL).odb
	$(call timed_in,$(TRIAL),eco_paths,$(TRIAL_ENV) STAGE_IN=$(TRIAL_FINAL).odb $(PNR) checks/eco_paths.tcl > $(TRIAL)/eco_paths.log 2>&1)
	@grep -h '^eco_paths: PASS' $(TRIAL)/eco_paths.log || { echo "eco_paths: FAIL no result, log $(TRIAL)/eco_paths.log"; exit 1; }

trial-equiv: $(TRIAL_FINAL).odb $(TRIAL_NETLIST)
	$(call timed_in,$(TRIAL),equiv,$(EQUIV) --rtl "$(TRIAL_RTL)" --netlist $(TRIAL_FINAL).v --stages $(TRIAL)/synth/stages \
	  --platform $(PLATFORM_DIR) --work $(TRIAL)/equiv --threads $(THREADS) > $(TRIAL)/equiv.log 2>&1)
	@tail -1 $(TRIAL)/equiv.log

# reference model's tests of the patched copy
trial-model: $(TRIAL)/src.ok
	python3 -m pytest -q -p no:cacheprovider $(TRIAL_SRC)/model

# the patched testbench on the patched RTL and the cases that the patch step regenerated, once
# for each line of the bench in design.json
TRIAL_BENCH_ARGS = --design design.json --bench $(TRIAL_SRC)/tb/pfe_tb.sv --cases $(TRIAL_SRC)/tests/cases \
  --models $(CELL_MODELS) --sim-models $(sort $(wildcard sim/*.v)) --simulator "$(NETLIST_SIM)"

trial-bench: $(TRIAL)/src.ok
	$(call timed_in,$(TRIAL),bench,python3 checks/bench_runs.py $(TRIAL_BENCH_ARGS) --rtl $(TRIAL_RTL) --work $(TRIAL)/bench \
	  > $(TRIAL)/bench.log 2>&1)
	@grep -h '^bench_runs: [A-Z]' $(TRIAL)/bench.log

trial: trial-model trial-bench trial-final trial-revision trial-paths trial-equiv

# every trial check must fail on a bad input: a net of the patch missing from the netlist, a spare
# kind that the layout lacks, tie moves that give another revision, a source patch whose outer
# context line has changed, the base revision claimed for the trial's netlist, the trial's
# netlist with its spare inverter bypassed, and the patched bench's csr run on the release's RTL,
# whose STATUS reads 1 when idle where the trial's reads 3
test-trial: trial
	@rm -rf $(TRIAL_BAD) && mkdir -p $(TRIAL_BAD)/eco_paths/eco
	echo no_such_net > $(TRIAL_BAD)/eco_paths/eco/changed.txt
	$(TRIAL_ENV) BUILD_DIR=$(TRIAL_BAD)/eco_paths STAGE_IN=$(TRIAL_FINAL).odb $(PNR) checks/eco_paths.tcl 2>&1 | \
	  grep '^eco_paths: FAIL net no_such_net'
	sed 's/kind = "inverter"/kind = "nor3"/' $(TRIAL_EDITS) > $(TRIAL_BAD)/no_spare.toml
	python3 flow/metal_eco.py --patch $(TRIAL_BAD)/no_spare.toml --base-def $(FINAL).def --lef $(CELL_LEFS_AND_MACROS) \
	  --work $(TRIAL_BAD)/no_spare --out $(TRIAL_BAD)/no_spare.def --report $(TRIAL_BAD)/no_spare.txt --pnr false 2>&1 | \
	  grep 'no free spare of kind nor3'
	sed '0,/to = "hi"/s//to = "lo"/' $(TRIAL_EDITS) > $(TRIAL_BAD)/tie_revision.toml
	python3 flow/metal_eco.py --patch $(TRIAL_BAD)/tie_revision.toml --base-def $(FINAL).def --lef $(CELL_LEFS_AND_MACROS) \
	  --work $(TRIAL_BAD)/tie_revision --out $(TRIAL_BAD)/tie_revision.def --report $(TRIAL_BAD)/tie_revision.txt --pnr false 2>&1 | \
	  grep 'tie moves give revision 0x14, not 0x15'
	sed '0,/^ module pfe_revision #($$/s// module pfe_revisions #(/' $(TRIAL_CASE)/rtl.patch > $(TRIAL_BAD)/context.patch
	python3 flow/eco_patch.py --sources rtl tb model --patches $(TRIAL_BAD)/context.patch --out $(TRIAL_BAD)/context/src \
	  --cases model/gen_cases.py --cases-root tests/cases --stamp $(TRIAL_BAD)/context.files 2>&1 | \
	  grep 'context.patch does not apply exactly.*FAILED'
	python3 checks/revision_eco.py --netlist $(TRIAL_FINAL).v --revision 0x14 --models $(CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --simulator "$(NETLIST_SIM)" --work $(TRIAL_BAD)/revision_claimed 2>&1 | \
	  grep '^revision_eco: FAIL built netlist reads ID 50460015, expected 50460014'
	sed 's/\(_0608_ *(\.A(\)eco_running)/\1\\u_ahb_regs._0032_ )/' $(TRIAL_FINAL).v > $(TRIAL_BAD)/spare_bypassed.v
	! cmp -s $(TRIAL_FINAL).v $(TRIAL_BAD)/spare_bypassed.v
	! $(EQUIV) --rtl "$(TRIAL_RTL)" --netlist $(TRIAL_BAD)/spare_bypassed.v --stages $(TRIAL)/synth/stages \
	  --platform $(PLATFORM_DIR) --work $(TRIAL_BAD)/equiv --threads $(THREADS) > $(TRIAL_BAD)/equiv.log 2>&1
	grep -q 'hrdata\[1\]' $(TRIAL_BAD)/equiv.log
	! python3 checks/bench_runs.py $(TRIAL_BENCH_ARGS) --rtl $(RTL) --only csr --work $(TRIAL_BAD)/bench > $(TRIAL_BAD)/bench.log 2>&1
	grep '^bench_runs: FAIL 1 of 1 runs' $(TRIAL_BAD)/bench.log
	grep '^ERROR at .*: STATUS when idle: read 00c gave 00000001, expected 00000003' $(TRIAL_BAD)/bench/run_1.log
	@echo "test-trial: PASS every trial check failed on its bad input"
