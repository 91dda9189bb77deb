# the flow stops on gaps in the constraints, illegal macros and unconnected supplies
set failures {}
set block [ord::get_db_block]

# constraints that match nothing
foreach line [split $sdc_messages \n] {
  if {[string match {*WARNING STA-*} $line]} {
    lappend failures "constraints: $line"
  }
}

# unconstrained endpoints and other gaps
with_output_to_variable setup_report { check_setup -verbose }
foreach line [split $setup_report \n] {
  if {[string match Warning* $line]} {
    lappend failures "check_setup: $line"
  }
}

# macros inside the core, on the site grid, fixed and apart
set core [$block getCoreArea]
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend failures "macro $name is off the site grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}

# Every supply pin is on a supply net, and the grid is in one piece with the macros on it.
# Cells are not yet on their rows here, so the grid check leaves their pins to the net test.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "[llength $failures] failures"
  exit 1
}
puts "checks passed"
