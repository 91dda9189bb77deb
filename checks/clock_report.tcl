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
  puts "clock_report: FAIL [lindex $failures 0][expr {[llength $failures] > 1 ? " (and [expr {[llength $failures] - 1}] more)" : ""}]"
  exit 1
}
puts "clock_report: PASS [join $summary {; }]"
exit 0
