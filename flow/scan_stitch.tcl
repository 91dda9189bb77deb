source flow/common.tcl
load_design
set block [ord::get_db_block]
set db [ord::get_db]

# the port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the flop that drives a net, through buffers and inverters
proc driving_flop {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# scan flops by clock domain
set domain_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni {clk hclk}} {
    error "scan flop [$inst getName] is clocked by '$source'"
  }
  dict set domain_of [$inst getName] $source
}

# A flop whose D comes straight from a flop of the other clock is a synchronizer's first stage.
# It must not end a chain, because the scan output would then read a metastable node.
set first_stages {}
dict for {name domain} $domain_of {
  set inst [$block findInst $name]
  set source [driving_flop [[$inst findITerm D] getNet]]
  if {$source ne "" && [dict exists $domain_of [$source getName]] && [dict get $domain_of [$source getName]] ne $domain} {
    dict set first_stages $name 1
  }
}

puts "synchronizer first stages: [dict size $first_stages]"

# chains: clk flops in strips west to east, hclk flops in chains of their own
set clk_chains [expr {$scan_chains - $scan_chains_hclk}]
proc location {name} {
  set inst [$::block findInst $name]
  lassign [$inst getLocation] x y
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  list $name $x $y [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}
set flops {clk {} hclk {}}
dict for {name domain} $domain_of {
  dict lappend flops $domain [location $name]
}

# chain inputs ordered west to east, so that strip k gets the k-th chain of its domain
proc chains_by_pin {first last} {
  set pins {}
  for {set chain $first} {$chain < $last} {incr chain} {
    set pin [lindex [[$::block findBTerm "scan_in\[$chain\]"] getBPins] 0]
    lappend pins [list $chain [[$pin getBBox] xMin]]
  }
  lmap pin [lsort -integer -index 1 $pins] { lindex $pin 0 }
}

# Flops behind one clock gate follow each other, and the groups follow their mean height, so that
# most hops join flops of one gated branch and need no hold delay.
proc order_half {members direction} {
  set heights {}
  foreach member $members {
    dict lappend heights [lindex $member 3] [lindex $member 2]
  }
  set keyed {}
  foreach member $members {
    set values [dict get $heights [lindex $member 3]]
    lappend keyed [list [lindex $member 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $member 2]]
  }
  set keyed [lsort $direction -integer -index 2 $keyed]
  lmap member [lsort $direction -integer -index 1 $keyed] { lindex $member 0 }
}

# Each strip runs down its west half and back up its east half, so both ends lie near the north pins.
proc order_strip {members} {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  concat [order_half [lrange $members 0 [expr {$half - 1}]] -decreasing] [order_half [lrange $members $half end] -increasing]
}

proc split_strips {members count} {
  set members [lsort -integer -index 1 $members]
  set strips {}
  set total [llength $members]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    lappend strips [order_strip [lrange $members $first $last]]
  }
  return $strips
}

set chains {}
foreach chain [chains_by_pin 0 $clk_chains] strip [split_strips [dict get $flops clk] $clk_chains] {
  dict set chains $chain [list clk $strip]
}
foreach chain [chains_by_pin $clk_chains $scan_chains] strip [split_strips [dict get $flops hclk] $scan_chains_hclk] {
  dict set chains $chain [list hclk $strip]
}

# move a synchronizer's first stage off the end of its chain
dict for {chain entry} $chains {
  lassign $entry domain members
  set last [expr {[llength $members] - 1}]
  set index $last
  while {$index > 0 && [dict exists $first_stages [lindex $members $index]]} {
    incr index -1
  }
  if {$index != $last} {
    set other [lindex $members $index]
    lset members $index [lindex $members $last]
    lset members $last $other
    dict set chains $chain [list $domain $members]
  }
}

# stitch: scan_in to SI, QN to the next SI, the last QN through a buffer to scan_out
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $build/scan_chains.txt w]
puts $report "chain\tdomain\tflops\tfirst\tlast"
dict for {chain entry} $chains {
  lassign $entry domain members
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [[$block findInst [lindex $members end]] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $report "$chain\t$domain\t[llength $members]\t[lindex $members 0]\t[lindex $members end]"
}
close $report

# scan_en tree: the sinks are split in halves by place until a buffer drives at most
# scan_en_fanout of them, level by level up to the port
proc split_by_place {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] [split_by_place [lrange $sorted $half end] $size]
}

# Buffers that placement already put on scan_en are taken out first.
proc enable_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend sinks {*}[enable_sinks $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lassign [$inst getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

set enable_master [$db findMaster BUFx4_ASAP7_75t_L]
set sinks [enable_sinks $scan_enable]
foreach sink $sinks {
  [lindex $sink 0] connect $scan_enable
}
set level 0
while {[llength $sinks] > $scan_en_fanout} {
  set next {}
  set index 0
  foreach group [split_by_place $sinks $scan_en_fanout] {
    set name scan_enable_${level}_$index
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $enable_master ${name}_buffer]
    set x 0
    set y 0
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $net
      incr x $sink_x
      incr y $sink_y
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    incr index
  }
  foreach sink $next {
    [lindex $sink 0] connect $scan_enable
  }
  set sinks $next
  incr level
}
puts "scan_en tree: $level levels"
global_connect

save_stage 3_2_stitch
