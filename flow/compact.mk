# the compact derivative, pfe_compact: pfe's synthesized netlist laid out in an outline of its own and
# closed at 1.1 GHz, included by the Makefile when VARIANT is pfe_compact

BUILD := build/pfe_compact
FLOW_SETTINGS := flow/settings_compact.tcl
SDC_FILE := constraints/pfe_func.sdc
SHIFT_SDC := constraints/pfe_shift.sdc
SIGNOFF_CONFIG := signoff/pfe_compact.toml
RELEASE_DIGEST := flow/compact_1_8.sha256
SOURCE_BUILD := build/pfe

# pfe's synthesized netlist, built there and held to its digest, is the derivative's input.
# It is copied only when its content differs, so the stages after it run again only then.
$(BUILD)/1_synth.v: FORCE
	@$(MAKE) --no-print-directory VARIANT=pfe $(SOURCE_BUILD)/1_synth.v
	@mkdir -p $(BUILD)
	@grep ' 1_synth.v$$' $(RELEASE_DIGEST) | (cd $(SOURCE_BUILD) && sha256sum --check --strict) || \
	  { echo "compact: $(SOURCE_BUILD)/1_synth.v differs from the netlist named in $(RELEASE_DIGEST)"; exit 1; }
	@cmp -s $(SOURCE_BUILD)/1_synth.v $@ || cp $(SOURCE_BUILD)/1_synth.v $@
	@cp $(SOURCE_BUILD)/1_synth_units.txt $(BUILD)/1_synth_units.txt
SYNTH_STAGES := $(SOURCE_BUILD)/synth/stages
