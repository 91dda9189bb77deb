source flow/corners.tcl
set ::clock_tree_built 1
load_stage
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]

# extracted wires of the routed design, written beside it
read_spef [file rootname $::env(STAGE_IN)].spef
report_worst_slack -max
report_worst_slack -min

# cells and connections before the edits
# A swap between LVT and SLVT keeps the footprint and the pins, so it keeps the wires too.
proc placement_key {inst} {
  list {*}[$inst getLocation] [$inst getOrient] [regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] {}]
}

proc connection_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [placement_key $inst]
}
set connected {}
foreach net [$block getNets] {
  dict set connected [$net getName] [connection_key $net]
}

# repair on the extracted wires
# Only the last violations are left at this point, so the margins are small and no cell is moved
# to make room, which keeps the wires of every net that the repair leaves alone.
global_route -start_incremental
set setup_margin 0
set hold_margin 5
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
# delay cells for hold alone, as in the tree stage
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

# legalize new and resized cells around the rest
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [placement_key $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of touched nets
# A net is routed again where a pin was added, removed, moved or resized.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $connected $name] || [dict get $connected $name] ne [connection_key $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $placed $inst_name] || [dict get $placed $inst_name] ne [placement_key $inst]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: wires removed from $touched nets"
global_route -end_incremental

# detailed route and fill
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build/5_4_eco_drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage 5_4_eco
