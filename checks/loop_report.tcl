source flow/corners.tcl
set ::clock_tree_built 1
set failures {}
set summary {}

proc fail {message} {
  lappend ::failures $message
}

# pins of the registers whose names match a pattern, chosen by a pin filter
proc register_pins {pattern filter} {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    return {}
  }
  get_pins -quiet -of_objects $cells -filter $filter
}

# early and late arrival of the clock's rising edge at a register clock pin
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list $early $late]
    }
  }
  error "no clock arrival at [get_full_name $pin]"
}

# The data path is split into cell arcs, from the launching register's clock pin through each
# instance, and wires from an output to the next input.
proc path_figures {path corner side} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  set clock_pin [get_pins -of_objects [get_property $first instance] -filter is_register_clock]
  # a path from the weight macro starts at the macro's own clock pin
  if {![llength $clock_pin]} {
    set clock_pin $first
  }
  lassign [clock_arrival $clock_pin $corner] early late
  set launch [expr {$side eq "max" ? $late : $early}]
  set cell [expr {[get_property [lindex $points 0] arrival] - $launch}]
  set wire 0.0
  set previous ""
  set previous_time 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne ""} {
      set delay [expr {$time - $previous_time}]
      set same [expr {[get_property $pin is_port] == 0 && [get_property $previous is_port] == 0
        && [get_full_name [get_property $pin instance]] eq [get_full_name [get_property $previous instance]]}]
      if {$same} {
        set cell [expr {$cell + $delay}]
      } else {
        set wire [expr {$wire + $delay}]
      }
    }
    set previous $pin
    set previous_time $time
  }
  list [get_property $path slack] $cell $wire $launch [llength $points] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Both corners share one session, so each path shows the voltage and temperature of the Liberty
# that timed its end check, and the extracted wire capacitance of its last net, at its own scene.
proc scene_figures {path corner side} {
  set end [get_property $path endpoint]
  set clock_pin [get_pins -of_objects [get_property $end instance] -filter is_register_clock]
  with_output_to_variable text { report_dcalc -scene $corner -$side -from $clock_pin -to $end }
  if {![regexp {V = ([0-9.]+) T = ([-0-9.]+)} $text -> volts celsius]} {
    error "no check arc at [get_full_name $end] at $corner"
  }
  with_output_to_variable text { report_net -scene $corner [get_full_name [get_nets -of_objects $end]] }
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap]} {
    error "no capacitance of the net at [get_full_name $end] at $corner"
  }
  if {$wire_cap <= 0} {
    fail "no extracted wire at [get_full_name $end] at $corner"
  }
  list $volts $celsius
}

proc worst_path {from to corner side} {
  lindex [find_timing_paths -from $from -to $to -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack] 0
}

proc report_row {path label class check corner side} {
  lassign [path_figures $path $corner $side] slack cell wire launch points start end
  lassign [scene_figures $path $corner $side] volts celsius
  puts $::report [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%s\t%s\t%s\t%s" \
    $label $class $check $corner $slack $cell $wire $launch $points $volts $celsius $start $end]
  dict lappend ::summary "$label $check" [format "%s %.1f (cell %.0f, wire %.0f)" $class $slack $cell $wire]
  return $volts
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

  # loops and the weight bus, by register name
  set depth_data [register_pins $loop_depth_test "name == D"]
  set acc_data [register_pins $loop_accumulate "name == D"]
  # the weight bus runs from the weight macro's clock pin, through its outputs, to the lane groups'
  # weight registers
  set weight_clock [get_pins -quiet u_weight_mem.u_macro/clk]
  set weight_data [register_pins {u_lane_array.g_group*.u_group.group_weight*} "name == D"]
  foreach {name pins} [list "depth test registers" $depth_data "weight macro clock pin" $weight_clock \
      "lane group weight registers" $weight_data "accumulators" $acc_data] {
    if {![llength $pins]} {
      error "no $name found"
    }
  }

  set report [open $build/loop_report_$::sdc_grade.txt w]
  puts $report "path\tclass\tcheck\tcorner\tslack_ps\tcell_ps\twire_ps\tlaunch_latency_ps\tpoints\tvolts\tcelsius\tstart\tend"

  # worst path into each loop from each start class
  # Every pattern of a class must name registers with a path into the loop, so a misspelt one fails.
  foreach {label ends} [list depth_test $depth_data accumulate $acc_data] {
    foreach class {loop control data} {
      set starts {}
      foreach pattern [expr {$class eq "loop" ? [set loop_$label] : [set loop_${label}_$class]}] {
        set pins [register_pins $pattern is_register_clock]
        if {[llength $pins]} {
          dict set starts $pattern $pins
        } else {
          fail "$label $class: $pattern matches no register"
        }
      }
      foreach {check corner side} {setup ss max hold ff min} {
        set worst ""
        dict for {pattern pins} $starts {
          set path [worst_path $pins $ends $corner $side]
          if {$path eq ""} {
            fail "$label $class: no $check path from $pattern at $corner"
          } elseif {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
          }
        }
        if {$worst ne ""} {
          set volts($check) [report_row $worst $label $class $check $corner $side]
          set worst_paths($label,$class,$check) $worst
        }
      }
      # the fast corner runs at the higher supply
      if {[info exists volts(setup)] && [info exists volts(hold)] && $volts(hold) <= $volts(setup)} {
        fail "$label $class: hold timed at $volts(hold) V, not above setup at $volts(setup) V"
      }
      array unset volts
    }
  }

  # weight bus into the lane groups
  foreach {check corner side} {setup ss max hold ff min} {
    set path [worst_path $weight_clock $weight_data $corner $side]
    if {$path eq ""} {
      error "no weight bus $check path at $corner"
    }
    report_row $path weight_bus data $check $corner $side
  }

  # bank read path of split banks, from each half's clock pin through the read select
  if {[info exists bank_read_clock]} {
    set bank_clocks [get_pins -quiet $bank_read_clock]
    if {[llength $bank_clocks] != 8 * $bank_halves} {
      error "[llength $bank_clocks] bank clock pins for $bank_read_clock, not [expr {8 * $bank_halves}]"
    }
    foreach {class pattern} [list compare $bank_read_compare gather $bank_read_gather] {
      set ends [register_pins $pattern "name == D"]
      if {![llength $ends]} {
        error "bank read $class: $pattern matches no register"
      }
      foreach {check corner side} {setup ss max hold ff min} {
        set path [worst_path $bank_clocks $ends $corner $side]
        if {$path eq ""} {
          error "no bank read $check path to $pattern at $corner"
        }
        report_row $path bank_read $class $check $corner $side
      }
    }
  }

  # lane of the worst accumulate loop
  if {![info exists worst_paths(accumulate,loop,setup)]} {
    error "no accumulate loop path"
  }
  if {![regexp {^(.*\.u_lane)\.} [get_full_name [get_property $worst_paths(accumulate,loop,setup) endpoint]] -> lane]} {
    error "accumulate path ends outside a lane"
  }
  puts $report "\nworst accumulate lane: $lane"
} error]} {
  fail $error
}

if {[info exists report]} {
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
  close $report
}

if {[llength $failures]} {
  puts "loop_report: FAIL at grade $::sdc_grade: [join $failures {; }]"
  exit 1
}
set parts {}
dict for {key entries} $summary {
  lappend parts "$key: [join $entries {, }]"
}
puts "loop_report: PASS at grade $::sdc_grade: [join $parts {; }] ps"
exit 0
