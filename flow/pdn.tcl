source flow/common.tcl
load_design

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails, M8 and M9 straps, with the block's pins on M9
# Vias between M2 and M9 stack through every signal layer, and their cuts are spread to the
# spacing that the V6 and V8 rules ask for.
# The M8 straps run between two rails, since a rail under an M8 strap gets no via to M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 2}] -spacing $m9_strap_width
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset $m8_strap_offset -spacing $m8_strap_spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M5 straps across their M4 supply pins, joined to the M8 straps above
# The rows already stop short of the macros, and a halo here leaves rails beside them unfed.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $macro_m5_strap_width -pitch $macro_m5_strap_pitch \
  -offset [expr {$macro_m5_strap_pitch / 2}] -spacing $macro_m5_strap_width
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.114 0.114}

pdngen

# every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_3_pdn
