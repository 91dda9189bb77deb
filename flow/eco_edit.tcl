source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# base layers, read from their DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(BASE_DEF)
set block [ord::get_db_block]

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

set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [connection_key $net]
}

# edits resolved from the patch
# Every listed pin is taken off its net first, so that a driver can move before its net gets
# the new one.
source $::env(ECO_EDITS)
set pins {}
foreach edit $eco_edits {
  lassign $edit inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  $iterm disconnect
  lappend pins $iterm $net_name
}
foreach {iterm net_name} $pins {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "eco: new net $net_name"
  }
  $iterm connect $net
}

# changed nets, each with one driver
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [connection_key $net]} {
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "eco: net $name has $drivers drivers"
  }
  lappend changed $net
}
foreach name [dict keys $before] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco: net $name was removed"
  }
}

# wires of the changed nets go, the rest stay
set changed_file [open $::env(ECO_CHANGED) w]
foreach net $changed {
  puts $changed_file [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $changed_file
puts "eco: [llength $changed] nets changed"
write_def $::env(ECO_PATCHED)

# scratch copy for the router
# Every other net becomes special, with its wires as special shapes, so that the router sees them
# as fixed and routes the changed nets alone. The router moves neighbours and clock trunks of
# ordinary nets, even where their wires are fixed.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $changed} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "eco: $held nets held as special"
write_def $::env(ECO_SCRATCH)
