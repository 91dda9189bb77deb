# clock tree, routing and the frozen design's final database, included by the Makefile after its placement stages

include tools/sim.mk

BACK_COMMON := flow/corners.tcl constraints/pfe_shift.sdc
FINAL := $(BUILD)/6_final
FROZEN_DIGEST := flow/base_release_1_1.sha256
REPAIR_BUILD ?= build/pfe_eco
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := sim/fakeram_256x64.v sim/fakeram7_64x256.v
BACK_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) THREADS=$(THREADS)

.PHONY: cts route final repair-eco

$(eval $(call stage,4_1_cts,flow/cts.tcl,$(BUILD)/3_4_spares.odb,$(BACK_COMMON)))
$(eval $(call stage,5_3_fill,flow/route.tcl,$(BUILD)/4_1_cts.odb,$(BACK_COMMON)))
$(eval $(call stage,6_final,flow/finish.tcl,$(BUILD)/5_3_fill.odb,$(BACK_COMMON) flow/stream.py))

cts: $(BUILD)/4_1_cts.odb
route: $(BUILD)/5_3_fill.odb
final: $(FINAL).ok

# The frozen design's final layout is release 1.1's, byte for byte, or nothing is built on it.
$(FINAL).ok: $(FINAL).odb $(FROZEN_DIGEST)
	@rm -f $@
	@cd $(BUILD) && sha256sum --check --strict $(CURDIR)/$(FROZEN_DIGEST) || \
	  { echo "final: the final DEF or netlist in $(BUILD) differs from release 1.1's digest in $(FROZEN_DIGEST)"; exit 1; }
	@touch $@

# timing repair on the routed database, in a folder of its own, finished like the main run
$(REPAIR_BUILD)/5_4_eco.odb: $(FINAL).odb flow/eco.tcl $(BACK_COMMON)
	@mkdir -p $(REPAIR_BUILD)
	env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(REPAIR_BUILD) THREADS=$(THREADS) STAGE_IN=$(FINAL).odb \
	  $(PNR) flow/eco.tcl > $(REPAIR_BUILD)/5_4_eco.log 2>&1 || { tail -40 $(REPAIR_BUILD)/5_4_eco.log; exit 1; }

$(REPAIR_BUILD)/6_final.odb: $(REPAIR_BUILD)/5_4_eco.odb flow/finish.tcl flow/stream.py
	env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(REPAIR_BUILD) THREADS=$(THREADS) STAGE_IN=$(REPAIR_BUILD)/5_4_eco.odb \
	  $(PNR) flow/finish.tcl > $(REPAIR_BUILD)/6_final.log 2>&1 || { tail -40 $(REPAIR_BUILD)/6_final.log; exit 1; }

repair-eco: $(REPAIR_BUILD)/6_final.odb

include flow/release_1_2.mk
