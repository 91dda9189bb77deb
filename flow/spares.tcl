source flow/common.tcl
load_design
set block [ord::get_db_block]
set db [ord::get_db]

# revision tie pairs
# Each revision bit has a high and a low tie, of which only one drives the bit. A metal change
# flips the bit by moving the net to the other tie, so the unused one must stand beside it.
set revision_ties {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_ahb_regs\.u_revision\.bit([0-9]+)_tie_(hi|lo)$} $name -> bit level]} {
    dict set revision_ties $bit $level $inst
  }
}

proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

set revision_pairs {}
set revision_faults {}
for {set bit 0} {$bit < 8} {incr bit} {
  set driving {}
  set open {}
  foreach level {hi lo} {
    set name u_ahb_regs.u_revision.bit${bit}_tie_$level
    if {![dict exists $revision_ties $bit $level]} {
      lappend revision_faults "$name is missing"
      continue
    }
    set inst [dict get $revision_ties $bit $level]
    set expected [dict get {hi TIEHI lo TIELO} $level]
    if {![string match $expected* [[$inst getMaster] getName]]} {
      lappend revision_faults "$name is a [[$inst getMaster] getName], not a $expected cell"
    }
    if {[drives_load $inst]} {
      lappend driving $inst
    } else {
      lappend open $inst
    }
  }
  if {[llength $driving] + [llength $open] == 2 && [llength $driving] != 1} {
    lappend revision_faults "bit $bit has [llength $driving] ties that drive a load, not one"
  }
  if {[llength $driving] == 1 && [llength $open] == 1} {
    lappend revision_pairs [list $bit [lindex $driving 0] [lindex $open 0]]
  }
}
if {[llength $revision_faults]} {
  error "revision ties: [join $revision_faults {; }]"
}

# legal places for all cells
# The spares need free sites, so the placement is legalized here, before the tree stage
# legalizes it again around its own buffers.
detailed_placement

# spare mix of one cluster
set spare_mix {
  inverter INVx2_ASAP7_75t_L 2
  buffer BUFx2_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  aoi21 AOI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2 XOR2x2_ASAP7_75t_L 1
  flop DFFHQNx2_ASAP7_75t_L 1
  reset_flop DFFASRHQNx1_ASAP7_75t_L 1
  low_tie TIELOx1_ASAP7_75t_L 1
  high_tie TIEHIx1_ASAP7_75t_L 1
}
set cluster_size 0
foreach {kind master count} $spare_mix {
  if {[$db findMaster $master] eq "NULL" || ![llength [get_lib_cells -quiet $master]]} {
    error "spare master $master is not in the libraries"
  }
  if {[get_property [get_lib_cells $master] dont_use]} {
    error "spare master $master is barred by set_dont_use"
  }
  incr cluster_size $count
}

# placed standard cells, without taps
set placed_cells {}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + $area}]
    lappend placed_cells $inst
  }
}
set spare_share 0.015
set cluster_count [expr {max(1, round($spare_share * [llength $placed_cells] / $cluster_size))}]

# region grid
# Each region holds about one cluster's share of the row area, and the clusters follow the
# placed standard cells, so that none lands in the keep-out, on a macro or in an empty channel.
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set region_size [expr {sqrt($row_area / $cluster_count)}]
set columns [expr {max(1, round($core_width / $region_size))}]
set lines [expr {max(1, round($core_height / $region_size))}]
set region_width [expr {double($core_width) / $columns}]
set region_height [expr {double($core_height) / $lines}]

proc region_of {x y} {
  set column [expr {min($::columns - 1, int(($x - [$::core xMin]) / $::region_width))}]
  set line [expr {min($::lines - 1, int(($y - [$::core yMin]) / $::region_height))}]
  return [list $column $line]
}

# row area and placed cells in each region
set region_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x $next} {
    lassign [region_of $x [$box yMin]] column line
    set next [expr {min([$box xMax], int(ceil([$core xMin] + ($column + 1) * $region_width)))}]
    if {$next <= $x} {
      set next [$box xMax]
    }
    dict incr region_rows [list $column $line] [expr {($next - $x) * [$box dy]}]
  }
}
set region_cells {}
foreach inst $placed_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend region_cells [region_of $x $y] [list $x $y [$box xMin] [$box yMin]]
}

# clusters in proportion to the placed cells, by largest remainder
set region_clusters {}
set remainders {}
set given 0
dict for {region cells} $region_cells {
  set quota [expr {double($cluster_count) * [llength $cells] / [llength $placed_cells]}]
  set whole [expr {int($quota)}]
  dict set region_clusters $region $whole
  lappend remainders [list $region [expr {$quota - $whole}] [llength $cells]]
  incr given $whole
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $cluster_count} {
    break
  }
  dict incr region_clusters [lindex $entry 0]
  incr given
}

# cluster targets
# A region with several clusters is cut into equal shares of its cells along its longer side.
# Each cluster goes to the placed cell nearest the centre of mass of its share.
set targets {}
foreach region [lsort -dictionary [dict keys $region_clusters]] {
  set count [dict get $region_clusters $region]
  if {$count == 0} {
    continue
  }
  set axis [expr {$region_width >= $region_height ? 0 : 1}]
  set cells [lsort -integer -index $axis [dict get $region_cells $region]]
  set share [expr {double([llength $cells]) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set group [lrange $cells [expr {round($part * $share)}] [expr {round(($part + 1) * $share) - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $group {
      set sum_x [expr {$sum_x + [lindex $cell 0]}]
      set sum_y [expr {$sum_y + [lindex $cell 1]}]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set nearest ""
    foreach cell $group {
      set distance [expr {hypot([lindex $cell 0] - $centre_x, [lindex $cell 1] - $centre_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $cell
        set best $distance
      }
    }
    lappend targets [list $region [lindex $nearest 2] [lindex $nearest 3]]
  }
}

# revision ties beside each other
# The unused tie takes the site that abuts the used one on the right, else on the left, else the
# legalizer moves it to the nearest free site.
set open_ties [lmap pair $revision_pairs { lindex $pair 2 }]
set occupied {}
foreach inst [$block getInsts] {
  if {$inst in $open_ties} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc site_free {y x_min x_max} {
  if {![dict exists $::occupied $y]} {
    dict set ::occupied $y {}
  }
  foreach span [dict get $::occupied $y] {
    if {[lindex $span 0] < $x_max && [lindex $span 1] > $x_min} {
      return 0
    }
  }
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x_min && [$box xMax] >= $x_max} {
      return 1
    }
  }
  return 0
}

foreach pair $revision_pairs {
  lassign $pair bit driving open
  set box [$driving getBBox]
  set width [[$open getMaster] getWidth]
  set y [$box yMin]
  set x [$box xMax]
  if {![site_free $y $x [expr {$x + $width}]] && [site_free $y [expr {[$box xMin] - $width}] [$box xMin]]} {
    set x [expr {[$box xMin] - $width}]
  }
  $open setOrient [$driving getOrient]
  $open setLocation $x $y
  if {[site_free $y $x [expr {$x + $width}]]} {
    $open setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width}]]
  } else {
    $open setPlacementStatus PLACED
  }
}

# hold every other placed cell still
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $open_ties} {
    $inst setPlacementStatus FIRM
    lappend held $inst [$inst getLocation]
  }
}

# spare cells
# Every input is tied, the clocks and data low and the flop's active-low set and reset high.
# The outputs stay open for the ECO to use.
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getBBox] dy]
set site_width [[$first_row getSite] getWidth]
set spares {}
set cluster 0
foreach target $targets {
  incr cluster
  lassign $target region target_x target_y
  set prefix spare_[format %02d $cluster]
  set low [odb::dbNet_create $block ${prefix}_tie_low]
  set high [odb::dbNet_create $block ${prefix}_tie_high]
  set cells {}
  foreach {kind master count} $spare_mix {
    for {set index 1} {$index <= $count} {incr index} {
      set name [expr {$count > 1 ? "${prefix}_${kind}_$index" : "${prefix}_$kind"}]
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {$kind eq "low_tie"} {
            $iterm connect $low
          } elseif {$kind eq "high_tie"} {
            $iterm connect $high
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [expr {$pin in {SETN RESETN} ? $high : $low}]
        }
      }
      lappend cells $inst
      lappend spares [list $inst $kind $cluster $region]
    }
  }

  # two rows of cells centred on the target
  set rows_y [list $target_y [expr {$target_y + $row_height}]]
  if {![dict exists $row_orient [lindex $rows_y 1]]} {
    set rows_y [list [expr {$target_y - $row_height}] $target_y]
  }
  set row_length 0
  foreach inst $cells {
    incr row_length [[$inst getMaster] getWidth]
  }
  set row_length [expr {$row_length / 2}]
  set start_x [expr {$target_x - ($row_length / 2) / $site_width * $site_width}]
  set next_x [list $start_x $start_x]
  foreach inst $cells {
    set line [expr {[lindex $next_x 0] - $start_x < $row_length ? 0 : 1}]
    set y [lindex $rows_y $line]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation [lindex $next_x $line] $y
    $inst setPlacementStatus PLACED
    lset next_x $line [expr {[lindex $next_x $line] + [[$inst getMaster] getWidth]}]
  }
}
global_connect

# legalize the new cells alone
detailed_placement
foreach {inst location} $held {
  if {[$inst getLocation] ne $location} {
    error "[$inst getName] moved while held"
  }
  $inst setPlacementStatus PLACED
}
check_placement

# fixed and kept
# A spare flop is left free of dont_touch, which would stop the tree builder (ODB-0370).
foreach spare $spares {
  lassign $spare inst kind
  $inst setPlacementStatus FIRM
  if {$kind ni {flop reset_flop}} {
    $inst setDoNotTouch 1
  }
}
for {set index 1} {$index <= $cluster} {incr index} {
  foreach level {low high} {
    [$block findNet spare_[format %02d $index]_tie_$level] setDoNotTouch 1
  }
}
foreach pair $revision_pairs {
  foreach inst [lrange $pair 1 2] {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}

# checks of the result
set keepout {}
foreach blockage [$block getBlockages] {
  lappend keepout [$blockage getBBox]
}
set faults {}
foreach spare $spares {
  set inst [lindex $spare 0]
  set box [$inst getBBox]
  foreach area $keepout {
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      lappend faults "[$inst getName] lies in a placement blockage"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial])} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply"
    }
  }
}
if {[llength $faults]} {
  error "spares: [join [lrange $faults 0 9] {; }]"
}

# summary and list
set dbu [$block getDbUnitsPerMicron]
set spare_area 0
set kind_count {}
set region_locations {}
set list [open $build/3_4_spares.tsv w]
puts $list "name\tmaster\tx\ty\tcluster"
foreach spare $spares {
  lassign $spare inst kind cluster_index region
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
  dict incr kind_count "$kind [$master getName]"
  lassign [$inst getLocation] x y
  puts $list [format "%s\t%s\t%.3f\t%.3f\t%d" [$inst getName] [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cluster_index]
}
close $list

set core_area [expr {double($core_width) * $core_height}]
set before [expr {($cell_area + $macro_area) / $core_area}]
set after [expr {($cell_area + $spare_area + $macro_area) / $core_area}]
set spare_count [llength $spares]
set lines_out {}
lappend lines_out "clusters\t$cluster_count of $cluster_size cells each"
dict for {kind count} $kind_count {
  lappend lines_out "cells\t$kind\t$count"
}
lappend lines_out [format "spare cells\t%d, %.2f%% of %d placed cells" $spare_count [expr {100.0 * $spare_count / [llength $placed_cells]}] [llength $placed_cells]]
lappend lines_out [format "spare area\t%.2f um2" [expr {$spare_area / $dbu / $dbu}]]
lappend lines_out [format "utilization\t%.4f before, %.4f after (cells and macros over the core)" $before $after]
lappend lines_out [format "region grid\t%d x %d of %.2f x %.2f um" $columns $lines [expr {$region_width / $dbu}] [expr {$region_height / $dbu}]]
lappend lines_out "region\tbox_um\trow_area_um2\tcells\tclusters\tlocations_um"
foreach region [lsort -dictionary [dict keys $region_rows]] {
  lassign $region column line
  set x_min [expr {([$core xMin] + $column * $region_width) / $dbu}]
  set y_min [expr {([$core yMin] + $line * $region_height) / $dbu}]
  set locations {}
  set index 0
  foreach target $targets {
    incr index
    if {[lindex $target 0] eq $region} {
      set boxes {}
      foreach spare $spares {
        if {[lindex $spare 2] == $index} {
          lappend boxes [[lindex $spare 0] getBBox]
        }
      }
      set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2.0 / $dbu}]
      set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2.0 / $dbu}]
      lappend locations [format "spare_%02d (%.1f, %.1f)" $index $x $y]
    }
  }
  lappend lines_out [format "%d,%d\t%.1f %.1f %.1f %.1f\t%.1f\t%d\t%d\t%s" $column $line $x_min $y_min \
    [expr {$x_min + $region_width / $dbu}] [expr {$y_min + $region_height / $dbu}] \
    [expr {[dict get $region_rows $region] / $dbu / $dbu}] [expr {[dict exists $region_cells $region] ? [llength [dict get $region_cells $region]] : 0}] \
    [expr {[dict exists $region_clusters $region] ? [dict get $region_clusters $region] : 0}] [join $locations {, }]]
}
lappend lines_out "revision\tbit\tdriving\topen\trows_apart\tgap_um"
foreach pair $revision_pairs {
  lassign $pair bit driving open
  set driving_box [$driving getBBox]
  set open_box [$open getBBox]
  set rows_apart [expr {([$open_box yMin] - [$driving_box yMin]) / $row_height}]
  set gap [expr {double(max(0, [$open_box xMin] - [$driving_box xMax], [$driving_box xMin] - [$open_box xMax])) / $dbu}]
  lappend lines_out [format "revision\t%d\t%s\t%s\t%+d\t%.3f" $bit [$driving getName] [$open getName] $rows_apart $gap]
}
set summary [open $build/3_4_spares.txt w]
puts $summary [join $lines_out \n]
close $summary
puts [join $lines_out \n]

save_stage 3_4_spares
