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
define_pdn_grid -name sram -macro -cells $sram_macros -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $macro_m5_strap_width -pitch $macro_m5_strap_pitch \
  -offset [expr {$macro_m5_strap_pitch / 2}] -spacing $macro_m5_strap_width
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.114 0.114}

pdngen

# every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# no grid shape in the keep-out or its band, on M1 to M7 and their cuts
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout_dbu [list [$die xMin] [$die yMin] [expr {[$die xMin] + [ord::microns_to_dbu $keepout_size]}] \
  [expr {[$die yMin] + [ord::microns_to_dbu $keepout_size]}]]
set in_band {}
proc band_hit {layer box} {
  global keepout_dbu in_band
  set name [$layer getName]
  if {[lsearch -exact [concat $::keepout_layers $::keepout_cuts] $name] < 0} {
    return
  }
  set band [keepout_band $name]
  lassign $keepout_dbu kx0 ky0 kx1 ky1
  if {[$box xMin] < $kx1 + $band && [$box yMin] < $ky1 + $band} {
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    lappend in_band "$name [join $corners { }] um, band [ord::dbu_to_microns $band] um"
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach shape [$sbox getViaBoxes] {
          band_hit [$shape getTechLayer] $shape
        }
      } else {
        band_hit [$sbox getTechLayer] $sbox
      }
    }
  }
}
if {[llength $in_band]} {
  error "pdn: [llength $in_band] grid shapes in the keep-out or its band, first: [lindex $in_band 0]"
}
puts "pdn: no grid shape on M1 to M7 or their cuts in the keep-out or its band"

save_stage 2_3_pdn
