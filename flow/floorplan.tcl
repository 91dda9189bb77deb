source flow/common.tcl
load_design
source $build/floorplan_plan.tcl

# cells kept as instantiated
# Repair merges tie cells that serve neighbouring loads, which would take the revision ties and
# their open twins. The bypass legs of the reset synchronizers keep test_mode between rst_n and the
# internal reset.
set_dont_touch [get_cells {u_ahb_regs.u_revision.bit*_tie_hi u_ahb_regs.u_revision.bit*_tie_lo}]
set_dont_touch [get_cells {u_reset_*.u_bypass_select u_reset_*.u_bypass_leg}]

# outline
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl

# macros, found by their masters
proc bank_instance {index} {
  lindex [masters_of fakeram_256x64] $index
}

proc weights_instance {index} {
  lindex [masters_of fakeram7_64x256] $index
}

foreach place $macro_places {
  lassign $place role index x y orient
  place_macro -macro_name [${role}_instance $index] -location [list $x $y] -orientation $orient -exact
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
foreach place $pin_places {
  lassign $place name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# keep-out: no rows, cells or signal wires
set keepout_right [ord::microns_to_dbu [lindex $keepout 2]]
set keepout_top [ord::microns_to_dbu [lindex $keepout 3]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top || [$box xMin] >= $keepout_right} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set start [expr {$origin_x + int(ceil(double($keepout_right - $origin_x) / $site_width)) * $site_width}]
  set count [expr {[$row getSiteCount] - ($start - $origin_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $origin_y $orient HORIZONTAL $count $site_width
}
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  create_obstruction -region $keepout -layer $layer
}

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_1_floorplan
