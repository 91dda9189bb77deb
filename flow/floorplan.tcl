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
  lindex [masters_of $::bank_macro] $index
}

# a half of a bank built from two memories, as bank.low or bank.high
proc half_instance {index} {
  lassign [split $index .] bank half
  set found {}
  foreach name [masters_of $::bank_macro] {
    if {[string match "*g_bank?$bank?.u_bank.u_$half" [string map {\\ {}} $name]]} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances for half $half of bank $bank"
  }
  lindex $found 0
}

proc weights_instance {index} {
  lindex [masters_of $::weights_macro] $index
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

# keep-out: no rows, cells or block shapes in the square, nor in a band along its two inner edges
# The band of each layer is the spacing that a wide shape of the SoC's drawn to the square's edge
# asks of the block's shapes, read from the technology LEF by flow/keepout_band.tcl. Rows are cut where a rail or the
# pads of the grid's via stacks on it would reach into the widest band, so that no rail is left
# without its stacks.
set keepout_right [ord::microns_to_dbu [lindex $keepout 2]]
set keepout_top [ord::microns_to_dbu [lindex $keepout 3]]
set row_clearance [expr {[keepout_band_widest] + [ord::microns_to_dbu $keepout_stack_reach]}]
set cut_rows 0
set row_start [expr {$keepout_right + $row_clearance}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top + $row_clearance || [$box xMin] >= $keepout_right + $row_clearance} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  set start [expr {$origin_x + int(ceil(double($row_start - $origin_x) / $site_width)) * $site_width}]
  set count [expr {[$row getSiteCount] - ($start - $origin_x) / $site_width}]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site $start $origin_y $orient HORIZONTAL $count $site_width
  }
  incr cut_rows
}
set row_top [ord::dbu_to_microns [expr {$keepout_top + $row_clearance}]]
puts "keep-out: $cut_rows rows start east of [ord::dbu_to_microns $row_start] um, below $row_top um"
create_blockage -region $keepout
foreach layer $keepout_layers {
  set band [ord::dbu_to_microns [keepout_band $layer]]
  lassign $keepout x0 y0 x1 y1
  create_obstruction -region [list $x0 $y0 [expr {$x1 + $band}] [expr {$y1 + $band}]] -layer $layer
  puts "keep-out: $layer obstructed to [expr {$x1 + $band}] x [expr {$y1 + $band}] um (band [format %.3f $band] um)"
}

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_1_floorplan
