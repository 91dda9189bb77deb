include tools/tools.mk

# VARIANT names the macro that a build makes: pfe (both grades), pfe_compact, the compact
# derivative at 1.1 GHz, laid out from pfe's synthesized netlist with the settings and outline of
# its own (flow/compact.mk), or pfe_m128, the derivative with 128-word image memories,
# synthesized from its own sources and laid out in pfe's outline and pin plan (flow/m128.mk)
VARIANT ?= pfe
ifeq ($(VARIANT),pfe_compact)
include flow/compact.mk
else ifeq ($(VARIANT),pfe_m128)
include flow/m128.mk
else ifneq ($(VARIANT),pfe)
$(error no variant $(VARIANT): pfe, pfe_compact or pfe_m128)
endif

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build/pfe
DESIGN_FILE ?= design.json
RTL ?= $(sort $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE)))
SRAM_MACROS ?= fakeram_256x64 fakeram7_64x256
SDC_FILE ?= constraints/pfe_func_1g2.sdc
SIGNOFF_CONFIG ?= signoff/pfe.toml
SIGNOFF_CONFIG_1G2 ?= signoff/pfe_1g2.toml
THREADS := 4

NETLIST := $(BUILD)/1_synth.v
SYNTH_STAGES ?= $(BUILD)/synth/stages
PLACED := $(BUILD)/3_3_place
FLOW_SETTINGS ?=
STAGE_COMMON := flow/common.tcl flow/settings.tcl $(FLOW_SETTINGS) $(SDC_FILE)
MACRO_LEFS := $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KEEPOUT_BAND := $(BUILD)/keepout_band

.PHONY: all synth floorplan place spares equiv check-floorplan test-check-floorplan early ci-flow model-test signoff-rtl ci \
  ci-release ci-compact ci-m128 ci-pfe synth-digest test-bank-split proof-csr-copy proof-lane-gate test-drain-race clean FORCE
.DELETE_ON_ERROR:

all: final views picture

# A stage runs again when the content of its inputs changes, not their dates: each stage has a
# stamp holding the checksums of its inputs, rewritten only when they differ.
# The scratch copy is named by the shell's process, since builds side by side may stamp one stage.
define content
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new.$$$$; \
	  if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv -f $(1).new.$$$$ $(1); fi
endef

define timed
	@start=$$(date +%s); $(2) || { tail -40 $(BUILD)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt
endef

# synthesis, of pfe and of pfe_m128: the compact derivative takes pfe's netlist (flow/compact.mk)
ifneq ($(VARIANT),pfe_compact)
$(BUILD)/1_synth.sha: $(RTL) tools/synth.tcl $(SDC_FILE) FORCE
	$(call content,$@,$(RTL) tools/synth.tcl $(SDC_FILE),$(SYNTH) $(SYNTH_EFFORT) $(SRAM_MACROS))

$(NETLIST): $(BUILD)/1_synth.sha
	@test -n "$(RTL)" || { echo "no RTL in $(DESIGN_FILE)"; exit 1; }
	$(call timed,1_synth,env SYNTH_DIR=$(BUILD)/synth PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SRAM_MACROS="$(SRAM_MACROS)" \
	  RTL_FILES="$(RTL)" SYNTH_NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH) > $(BUILD)/1_synth.log 2>&1)
	python3 flow/unit_cells.py $@ > $(BUILD)/1_synth_units.txt

endif

# outline, macro and pin plan from the synthesized area
$(BUILD)/2_0_plan.sha: $(NETLIST) flow/floorplan.py flow/settings.tcl $(FLOW_SETTINGS) $(PIN_PLAN) FORCE
	$(call content,$@,$(NETLIST) flow/floorplan.py flow/settings.tcl $(FLOW_SETTINGS) $(PIN_PLAN),$(CELL_LEFS) $(MACRO_LEFS))

$(BUILD)/floorplan_plan.tcl: $(BUILD)/2_0_plan.sha
	python3 flow/floorplan.py --settings flow/settings.tcl $(FLOW_SETTINGS) --netlist $(NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --tcl $@ --json $(BUILD)/floorplan_plan.json $(if $(PIN_PLAN),--pins-from $(PIN_PLAN))

# clearance band along the keep-out's inner edges, read from the technology LEF by OpenROAD
$(KEEPOUT_BAND).sha: flow/keepout_band.tcl $(TECH_LEF) FORCE
	$(call content,$@,flow/keepout_band.tcl $(TECH_LEF),)

$(KEEPOUT_BAND).tcl: $(KEEPOUT_BAND).sha
	env TECH_LEF=$(TECH_LEF) BAND_OUT=$(KEEPOUT_BAND) openroad -no_init -exit flow/keepout_band.tcl > $(KEEPOUT_BAND).log 2>&1 || \
	  { tail -20 $(KEEPOUT_BAND).log; exit 1; }
	@grep '^keepout_band:' $(KEEPOUT_BAND).log

# layout stages, one database and DEF each: $(call stage,NAME,SCRIPT,INPUT,OTHER INPUTS)
define stage
$(BUILD)/$(1).sha: $(3) $(2) $(STAGE_COMMON) $(4) FORCE
	$$(call content,$$@,$(3) $(2) $(STAGE_COMMON) $(4),$(PNR))

$(BUILD)/$(1).odb: $(BUILD)/$(1).sha
	$$(call timed,$(1),env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) THREADS=$(THREADS) SDC_FILE=$(SDC_FILE) FLOW_SETTINGS=$(FLOW_SETTINGS) \
	  SYNTH_NETLIST=$(NETLIST) STAGE_IN=$(3) $(PNR) $(2) > $(BUILD)/$(1).log 2>&1)
endef

$(eval $(call stage,2_1_floorplan,flow/floorplan.tcl,$(NETLIST),$(BUILD)/floorplan_plan.tcl $(KEEPOUT_BAND).tcl))
$(eval $(call stage,2_2_scan,flow/scan_swap.tcl,$(BUILD)/2_1_floorplan.odb))
$(eval $(call stage,2_3_pdn,flow/pdn.tcl,$(BUILD)/2_2_scan.odb,$(KEEPOUT_BAND).tcl))
$(eval $(call stage,3_1_place,flow/global_place.tcl,$(BUILD)/2_3_pdn.odb))
$(eval $(call stage,3_2_stitch,flow/scan_stitch.tcl,$(BUILD)/3_1_place.odb))
$(eval $(call stage,3_3_place,flow/place.tcl,$(BUILD)/3_2_stitch.odb,flow/report_placed.tcl flow/checks.tcl))
$(eval $(call stage,3_4_spares,flow/spares.tcl,$(BUILD)/3_3_place.odb))

synth: $(NETLIST)
floorplan: $(BUILD)/2_3_pdn.odb
place: $(PLACED).odb
spares: $(BUILD)/3_4_spares.odb

# floorplan and scan targets held against the placed design
check-floorplan: $(PLACED).odb
	python3 checks/check_floorplan.py --settings flow/settings.tcl $(FLOW_SETTINGS) --start $(BUILD)/2_2_scan.def \
	  --placed $(PLACED).def --lef $(CELL_LEFS) $(MACRO_LEFS)

test-check-floorplan: $(PLACED).odb
	python3 tests/test_check_floorplan.py --settings flow/settings.tcl $(FLOW_SETTINGS) --start $(BUILD)/2_2_scan.def \
	  --placed $(PLACED).def --lef $(CELL_LEFS) $(MACRO_LEFS) --work $(BUILD)/check_floorplan_test

# the placed netlist, with scan_en held at 0, against the RTL
equiv: $(PLACED).odb
	$(call timed,equiv,$(EQUIV) --rtl "$(RTL)" --netlist $(PLACED).v --stages $(SYNTH_STAGES) --macros "$(SRAM_MACROS)" \
	  --platform $(PLATFORM_DIR) --work $(BUILD)/equiv --threads $(THREADS) > $(BUILD)/equiv.log 2>&1)

# constraints and taps of the placed design, judged by sign-off at both grades
early: $(PLACED).odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def --out $(BUILD)/early
ifeq ($(VARIANT),pfe)
	signoff run $(SIGNOFF_CONFIG_1G2) --early $(PLACED).def --out $(BUILD)/early_1g2
endif

ci-flow: $(PLACED).odb check-floorplan

# reference model's own tests
model-test:
	python3 -m pytest -q -p no:cacheprovider model

# sign-off of the RTL and its testbench
signoff-rtl:
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_rtl

# pfe_m128's split banks: a directed test of the bank array in RTL and on its own synthesized
# netlist, and two mutants of the read select that it must catch
BANK_SPLIT := build/bank_split
BANK_SPLIT_RTL := rtl/pfe_clock_gate.sv rtl_m128/pfe_bank.sv rtl/pfe_bank_array.sv

$(BANK_SPLIT)/pfe_bank_array.v: $(BANK_SPLIT_RTL) tools/synth.tcl constraints/pfe_m128_func.sdc
	@mkdir -p $(BANK_SPLIT)
	env SYNTH_DIR=$(BANK_SPLIT)/synth PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SRAM_MACROS="fakeram7_128x64 fakeram7_64x256" \
	  SYNTH_TOP=pfe_bank_array RTL_FILES="$(BANK_SPLIT_RTL)" SYNTH_NETLIST=$@ SDC_FILE=constraints/pfe_m128_func.sdc \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH) > $(BANK_SPLIT)/synth.log 2>&1 || { tail -20 $(BANK_SPLIT)/synth.log; exit 1; }

test-bank-split: $(BANK_SPLIT)/pfe_bank_array.v
	python3 tests/test_bank_split.py --design design_m128.json --netlist $< --models $(CELL_MODELS) \
	  --simulator "$(NETLIST_SIM)" --work $(BANK_SPLIT)/run

# the bench's drain race runs on the RTL of pfe and of pfe_m128, and on pfe's RTL with the point
# input's idle term as release 1.7 had it, where both runs must fail
DRAIN_RACE_WORK := build/drain_race
DRAIN_RACE_ARGS = --bench tb/pfe_tb.sv --cases tests/cases --models $(CELL_MODELS) \
  --sim-models $(sort $(wildcard sim/*.v)) --simulator "$(NETLIST_SIM)" --runs tests/drain_race.runs
design_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

test-drain-race:
	python3 checks/bench_runs.py --design design.json --rtl $(call design_rtl,design.json) $(DRAIN_RACE_ARGS) \
	  --work $(DRAIN_RACE_WORK)/pfe
	python3 checks/bench_runs.py --design design_m128.json --rtl $(call design_rtl,design_m128.json) $(DRAIN_RACE_ARGS) \
	  --work $(DRAIN_RACE_WORK)/pfe_m128
	@rm -rf $(DRAIN_RACE_WORK)/bad && mkdir -p $(DRAIN_RACE_WORK)/bad
	sed 's/ & ~s_axis_tready;$$/;/' rtl/pfe_point_in.sv > $(DRAIN_RACE_WORK)/bad/pfe_point_in.sv
	! cmp -s rtl/pfe_point_in.sv $(DRAIN_RACE_WORK)/bad/pfe_point_in.sv
	! python3 checks/bench_runs.py --design design.json \
	  --rtl $(filter-out rtl/pfe_point_in.sv,$(call design_rtl,design.json)) $(DRAIN_RACE_WORK)/bad/pfe_point_in.sv \
	  $(DRAIN_RACE_ARGS) --work $(DRAIN_RACE_WORK)/bad > $(DRAIN_RACE_WORK)/bad.log 2>&1
	grep '^bench_runs: FAIL 2 of 2 runs' $(DRAIN_RACE_WORK)/bad.log
	grep -q '^ERROR at .*late points every other cycle, .*late counter: read 018' $(DRAIN_RACE_WORK)/bad/run_1.log
	grep -q '^ERROR at .*late points every other cycle, .*late counter: read 018' $(DRAIN_RACE_WORK)/bad/run_2.log
	@echo "test-drain-race: PASS on both RTLs, FAIL on the release 1.7 input"

# SHIFT and MASK change only where CTRL.enable was 0 in the two hclk cycles before, proved on the
# fabric registers with free inputs; the clear at the fabric reset's first edge is its bad input
PROOFS := build/proofs

proof-csr-copy:
	@rm -rf $(PROOFS)/csr_copy && mkdir -p $(PROOFS)/csr_copy/bad
	REGS_RTL=rtl sby -f --prefix $(PROOFS)/csr_copy/run checks/proofs/csr_copy.sby prove cover > $(PROOFS)/csr_copy/run.log 2>&1 || \
	  { tail -20 $(PROOFS)/csr_copy/run.log; exit 1; }
	grep -c 'DONE (PASS, rc=0)' $(PROOFS)/csr_copy/run.log | grep -qx 2 || \
	  { echo "proof-csr-copy: FAIL prove or cover did not pass, log $(PROOFS)/csr_copy/run.log"; exit 1; }
	grep -c 'reached cover statement' $(PROOFS)/csr_copy/run.log | grep -qx 2 || \
	  { echo "proof-csr-copy: FAIL a cover was not reached, log $(PROOFS)/csr_copy/run.log"; exit 1; }
	sed 's/assign csr_reset = csr_reset_delay\[1\];/assign csr_reset = rst;/' rtl/pfe_ahb_regs.sv > $(PROOFS)/csr_copy/bad/pfe_ahb_regs.sv
	! cmp -s rtl/pfe_ahb_regs.sv $(PROOFS)/csr_copy/bad/pfe_ahb_regs.sv
	! REGS_RTL=$(PROOFS)/csr_copy/bad sby -f --prefix $(PROOFS)/csr_copy/bad/run checks/proofs/csr_copy.sby bmc > $(PROOFS)/csr_copy/bad.log 2>&1
	grep -q 'failed assertion csr_copy' $(PROOFS)/csr_copy/bad.log
	@echo "proof-csr-copy: PASS proved on the RTL, both covers reached, and the clear at the reset's first edge fails"

# survivor 19 of pfe_m128's draw (lane group 2's pipe gate held open) against the original lane
# group under the real controller. The product rule, the proof and the three covers must pass. An
# unsigned multiplier against the rule, a mutant lane that ignores its clear, and steps held back
# from both groups must fail. About ten minutes, so it stays out of make ci.
proof-lane-gate:
	@rm -rf $(PROOFS)/lane_gate && mkdir -p $(PROOFS)/lane_gate
	sby -f --sequential --prefix $(PROOFS)/lane_gate/run checks/proofs/lane_gate_miter.sby \
	  product_rule induct cover bad_rule bad_clear bad_gap > $(PROOFS)/lane_gate/run.log 2>&1 || \
	  { grep 'DONE' $(PROOFS)/lane_gate/run.log; echo "proof-lane-gate: FAIL a task did not end as expected, log $(PROOFS)/lane_gate/run.log"; exit 1; }
	grep -c 'DONE (PASS, rc=0)' $(PROOFS)/lane_gate/run.log | grep -qx 3 || \
	  { echo "proof-lane-gate: FAIL a proof or cover did not pass, log $(PROOFS)/lane_gate/run.log"; exit 1; }
	grep -Ec 'reached cover statement lane_gate_miter\.(hold_loaded|clocks_part|sums_part) ' $(PROOFS)/lane_gate/run.log | grep -qx 3 || \
	  { echo "proof-lane-gate: FAIL a cover was not reached, log $(PROOFS)/lane_gate/run.log"; exit 1; }
	grep -c 'DONE (FAIL, rc=0)' $(PROOFS)/lane_gate/run.log | grep -qx 3 || \
	  { echo "proof-lane-gate: FAIL a bad input did not fail, log $(PROOFS)/lane_gate/run.log"; exit 1; }
	grep -c 'failed assertion lane_gate_miter.hold_equal at .* step [0-9]*$$' $(PROOFS)/lane_gate/run.log | grep -qx 2 || \
	  { echo "proof-lane-gate: FAIL a bad input of the miter failed elsewhere, log $(PROOFS)/lane_gate/run.log"; exit 1; }
	grep -c 'failed assertion product_rule.products_equal at .* step [0-9]*$$' $(PROOFS)/lane_gate/run.log | grep -qx 1 || \
	  { echo "proof-lane-gate: FAIL the rule's bad input failed elsewhere, log $(PROOFS)/lane_gate/run.log"; exit 1; }
	@echo "proof-lane-gate: PASS rule and lane gate proved, three covers reached, and the three bad inputs fail"

# continuous integration
# pfe's synthesized netlist is held to its digest before anything is built on it. Then the three
# macros run side by side, three jobs at a time. pfe is built through its placement,
# with its floorplan, scan, equivalence and early sign-off checks, and on to its final database, held
# to the release's digest. Its views are read back, the keep-out, the router's rule check and the ID
# register are checked, and the metal-change tooling runs a trial change on the final database, with
# its bad inputs. The compact derivative is laid out from the same netlist through its placement,
# with the same checks, and on to its final database, held to its digest. pfe_m128 gets the RTL
# sign-off of its own sources, the split banks' directed test, its own synthesis and the same
# layout checks, and its final database is held to its digest.
ci: synth-digest
	$(MAKE) --no-print-directory -j 3 ci-pfe ci-compact ci-m128

synth-digest: $(NETLIST)
	grep ' 1_synth.v$$' $(RELEASE_DIGEST) | (cd $(BUILD) && sha256sum --check --strict)
	$(MAKE) --no-print-directory $(BUILD)/floorplan_plan.tcl

ci-pfe: model-test test-drain-race proof-csr-copy signoff-rtl ci-flow test-check-floorplan equiv early ci-release

ci-compact: synth-digest
	$(MAKE) --no-print-directory VARIANT=pfe_compact ci-flow test-check-floorplan equiv early final

ci-m128: synth-digest
	$(MAKE) --no-print-directory VARIANT=pfe_m128 signoff-rtl test-bank-split ci-flow test-check-floorplan equiv early final

ci-release: final
	$(MAKE) --no-print-directory keepout router-drc revision views-check lef-pins test-lef-pins trial test-trial

include flow/back.mk

clean:
	rm -rf $(BUILD) $(TRIAL)

FORCE:
