source flow/corners.tcl
set ::clock_tree_built 1
set result "clock_report: FAIL"
set failures {}

proc fail {message} {
  lappend ::failures $message
}

# early and late arrival of the rising edge at a clock pin, from the timer's own report
proc rise_arrival {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}

# the clock gate above a clock pin, through the tree's buffers and inverters, or "" for the free clock
proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists ::gate_of_net($net)]} {
      return $::gate_of_net($net)
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set ::gate_of_net($net) ""
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set ::gate_of_net($net) [$inst getName]
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      error "clock net [$net getName] is driven by [$inst getName] ($master), neither a tree buffer nor a clock gate"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no clock root within 64 levels above [[$iterm getInst] getName]"
}

# register name as the free-clock list gives it: no cell suffix, bit indexes as []
proc register_group {name} {
  set name [string map {\\ {}} $name]
  regsub {\$.*} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  return $name
}

if {[catch {
  set spef [file rootname $::env(STAGE_IN)].spef
  foreach file [list $::env(STAGE_IN) $spef] {
    if {![file exists $file]} {
      error "no $file"
    }
  }
  load_stage
  read_spef $spef
  set skew_limit 40
  set report [open $build/clock_report.txt w]
  puts $report "clock\tcorner\tregisters\tearliest\tlatest\tmean\tspread\tsram_earliest\tsram_latest"

  foreach clock {clk hclk} {
    set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"]
    if {[llength $pins] == 0} {
      fail "$clock reaches no register"
      continue
    }
    foreach corner $corners {
      set flops {}
      set srams {}
      foreach pin $pins {
        set times [rise_arrival $pin $corner $clock]
        if {![llength $times]} {
          fail "$clock has no arrival at [get_full_name $pin] at $corner"
          continue
        }
        lassign $times early late
        if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
          lappend srams $early $late
        } else {
          lappend flops [expr {($early + $late) / 2}]
        }
      }
      if {![llength $flops]} {
        continue
      }
      set earliest [tcl::mathfunc::min {*}$flops]
      set latest [tcl::mathfunc::max {*}$flops]
      set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
      set spread [expr {$latest - $earliest}]
      set sram_range [expr {[llength $srams] ? [format "%.1f\t%.1f" [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]] : "-\t-"}]
      puts $report [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $clock $corner [llength $flops] $earliest $latest $mean $spread $sram_range]
      lappend summary [format "%s %s insertion %.0f to %.0f ps, spread %.0f" $clock $corner $earliest $latest $spread]
      if {$earliest < 1.0} {
        fail "$clock at $corner has no tree: earliest register at $earliest ps"
      }
      if {$spread > $skew_limit} {
        fail "$clock at $corner spreads over $spread ps, above $skew_limit"
      }
    }
  }

  # flops behind a clock gate, by unit
  # Every flop on the free clock must belong to a register group that the free-clock list names.
  set free_list [file join [file dirname [info script]] free_clock_registers.txt]
  if {![file exists $free_list]} {
    error "no $free_list"
  }
  set allowed {}
  set source [open $free_list]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\t+(\S.*)$} $line -> group reason]} {
      error "unparsed line in $free_list: $line"
    }
    dict set allowed $group $reason
  }
  close $source

  set block [ord::get_db_block]
  set units {}
  set unlisted {}
  set used {}
  set gates {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    # spare flops are clocked by a tie cell until an ECO wires them, so they stand outside the trees
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit eq [$inst getName]} {
      set unit top
    }
    set gate [gate_above [$inst findITerm CLK]]
    dict incr units $unit
    dict incr units "$unit gated" 0
    if {$gate ne ""} {
      dict incr units "$unit gated"
      dict set gates $gate 1
      continue
    }
    set group [register_group [$inst getName]]
    if {[dict exists $allowed $group]} {
      dict set used $group 1
    } else {
      dict set unlisted $group 1
    }
  }
  puts $report "\nunit\tflops\tgated\tshare"
  set total 0
  set total_gated 0
  foreach {unit count} $units {
    if {[string match "* gated" $unit]} {
      continue
    }
    set gated [dict get $units "$unit gated"]
    incr total $count
    incr total_gated $gated
    puts $report [format "%s\t%d\t%d\t%.1f%%" $unit $count $gated [expr {100.0 * $gated / $count}]]
  }
  set share [expr {100.0 * $total_gated / $total}]
  puts $report [format "total\t%d\t%d\t%.1f%%\nclock gates\t%d" $total $total_gated $share [dict size $gates]]
  lappend summary [format "%d of %d flops behind %d clock gates (%.1f%%)" $total_gated $total [dict size $gates] $share]
  foreach group [dict keys $unlisted] {
    puts $report "on the free clock and not listed: $group"
  }
  if {[dict size $unlisted]} {
    fail "[dict size $unlisted] register groups on the free clock are not in the free-clock list, such as [lindex [dict keys $unlisted] 0]"
  }
  foreach group [dict keys $allowed] {
    if {![dict exists $used $group]} {
      puts $report "listed but gated or absent: $group"
    }
  }

  # insertion and spread of the gated branches and of the free clock apart
  puts $report "\nclock\tcorner\tbranch\tregisters\tearliest\tlatest\tspread"
  foreach clock {clk hclk} {
    foreach corner $corners {
      set arrivals {gated {} free {}}
      foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          continue
        }
        set times [rise_arrival $pin $corner $clock]
        if {![llength $times]} {
          continue
        }
        set branch [expr {[gate_above [$inst findITerm CLK]] eq "" ? "free" : "gated"}]
        dict lappend arrivals $branch [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
      }
      foreach branch {gated free} {
        set values [dict get $arrivals $branch]
        if {![llength $values]} {
          continue
        }
        set earliest [tcl::mathfunc::min {*}$values]
        set latest [tcl::mathfunc::max {*}$values]
        puts $report [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $clock $corner $branch [llength $values] $earliest $latest [expr {$latest - $earliest}]]
        lappend summary [format "%s %s %s %.0f to %.0f ps" $clock $corner $branch $earliest $latest]
      }
    }
  }

  # skew between related registers, with reconvergence credit
  foreach corner $corners {
    puts $report "\n$corner"
    with_output_to_variable text { report_clock_skew -scenes $corner -digits 1 }
    puts $report $text
    with_output_to_variable text { report_clock_skew -hold -scenes $corner -digits 1 }
    puts $report $text
  }
  close $report
} error]} {
  fail "crashed: $error"
}

if {[llength $failures]} {
  puts "clock_report: FAIL [join $failures {; }]"
  exit 1
}
puts "clock_report: PASS [join $summary {; }]"
exit 0
