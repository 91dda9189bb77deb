source flow/corners.tcl
set ::clock_tree_built 1
set failures {}
set summary {}

proc fail {message} {
  lappend ::failures $message
}

proc pin_names {pins} {
  lmap pin $pins { get_full_name $pin }
}

# clock and data pins of the registers whose names match a pattern
proc register_pins {pattern pin} {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    return {}
  }
  get_pins -quiet -of_objects $cells -filter "name == $pin"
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
  set clock_pin [get_pins -of_objects [get_property $first instance] -filter "name == CLK"]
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

proc worst_path {from to corner side} {
  set paths [find_timing_paths -from $from -to $to -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $side path at $corner"
  }
  lindex $paths 0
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
  set depth_clock [register_pins {u_binning.update_word*} CLK]
  set depth_data [register_pins {u_binning.update_word*} D]
  set weight_clock [register_pins {u_weight_mem.weight_data*} CLK]
  set weight_data [register_pins {u_lane_array.g_group*.u_group.group_weight*} D]
  set acc_clock [register_pins {u_lane_array.g_group*.u_group.g_lane*.u_lane.acc*} CLK]
  set acc_data [register_pins {u_lane_array.g_group*.u_group.g_lane*.u_lane.acc*} D]
  foreach {name pins} [list "depth test registers" $depth_data "weight capture registers" $weight_clock \
      "lane group weight registers" $weight_data "accumulators" $acc_data] {
    if {![llength $pins]} {
      error "no $name found"
    }
  }

  # The lane with the worst accumulate path stands for the array.
  set worst_acc [worst_path $acc_clock $acc_data ss max]
  if {![regexp {^(.*\.u_lane)\.} [get_full_name [get_property $worst_acc endpoint]] -> lane]} {
    error "accumulate path ends outside a lane"
  }
  set lane_clock [register_pins "$lane.acc*" CLK]
  set lane_data [register_pins "$lane.acc*" D]

  set report [open $build/loop_report.txt w]
  puts $report "path\tcheck\tcorner\tslack_ps\tcell_ps\twire_ps\tlaunch_latency_ps\tpoints\tstart\tend"
  foreach {label from to} [list depth_test $depth_clock $depth_data accumulate $lane_clock $lane_data weight_bus $weight_clock $weight_data] {
    foreach {check corner side} {setup ss max hold ff min} {
      lassign [path_figures [worst_path $from $to $corner $side] $corner $side] slack cell wire launch points start end
      puts $report [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%s\t%s" $label $check $corner $slack $cell $wire $launch $points $start $end]
      lappend summary [format "%s %s %.1f (cell %.0f, wire %.0f)" $label $check $slack $cell $wire]
    }
  }
  puts $report "\nrepresentative lane: $lane"
  close $report
} error]} {
  fail $error
}

if {[llength $failures]} {
  puts "loop_report: FAIL [lindex $failures 0]"
  exit 1
}
puts "loop_report: PASS [join $summary {; }] ps"
exit 0
