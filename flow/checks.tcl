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

# reset bypass cells and revision ties, as instantiated
foreach domain {compute fabric} {
  foreach {name master} {u_bypass_select INVx2_ASAP7_75t_L u_bypass_leg NOR2x1_ASAP7_75t_L} {
    set inst [$block findInst u_reset_$domain.$name]
    if {$inst eq "NULL" || ![string match $master [[$inst getMaster] getName]]} {
      lappend failures "reset bypass cell u_reset_$domain.$name is missing or not a $master"
    }
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  set driving 0
  foreach {kind master pin} {hi TIEHIx1_ASAP7_75t_L H lo TIELOx1_ASAP7_75t_L L} {
    set inst [$block findInst u_ahb_regs.u_revision.bit${bit}_tie_$kind]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      lappend failures "revision tie bit${bit}_tie_$kind is missing or not a $master"
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr driving
    }
  }
  if {$driving != 1} {
    lappend failures "revision bit $bit has $driving driving ties, not 1"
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
