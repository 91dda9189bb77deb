# nearest free spare whose master matches a pattern, such as NAND2* or DFFHQN*
# A spare is free while its output has no net. Coordinates are in microns, and the distance
# runs from the point to the spare's centre along x and y.
proc nearest_spare {master_pattern x y} {
  set block [ord::get_db_block]
  set point_x [ord::microns_to_dbu $x]
  set point_y [ord::microns_to_dbu $y]
  set nearest ""
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $point_x) + abs(([$box yMin] + [$box yMax]) / 2 - $point_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no free spare of $master_pattern"
  }
  return $nearest
}
