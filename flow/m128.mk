# the derivative with 128-word image memories, pfe_m128: pfe's function with each image bank in two
# fakeram7_128x64 halves, synthesized from its own sources and laid out in pfe's outline and
# pin plan at 1.1 GHz, included by the Makefile when VARIANT is pfe_m128

BUILD := build/pfe_m128
DESIGN_FILE := design_m128.json
SRAM_MACROS := fakeram7_128x64 fakeram7_64x256
FLOW_SETTINGS := flow/settings_m128.tcl
SDC_FILE := constraints/pfe_m128_func.sdc
SHIFT_SDC := constraints/pfe_m128_shift.sdc
SIGNOFF_CONFIG := signoff/pfe_m128.toml
RELEASE_DIGEST := flow/m128_1_8.sha256

# The drop-in takes pfe's pins, shape for shape, from pfe's floorplan plan.
PIN_PLAN := build/pfe/floorplan_plan.json

$(PIN_PLAN): FORCE
	@$(MAKE) --no-print-directory VARIANT=pfe $(@:.json=.tcl)
