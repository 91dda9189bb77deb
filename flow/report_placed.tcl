# placed timing at the slow corner, with the constraints' derates and uncertainty and ideal clocks
set timing_report $build/3_3_place_timing.rpt
set summary [open $build/3_3_place_summary.txt w]

# path groups by the unit that holds the endpoint, and the output ports
set units {}
foreach cell [all_registers -cells] {
  if {[regexp {^(u_[^.]+)\.} [get_full_name $cell] -> unit]} {
    dict set units $unit 1
  }
}
foreach unit [lsort [dict keys $units]] {
  group_path -name $unit -to [get_cells $unit.*]
}
group_path -name outputs -to [all_outputs]

report_wns > $timing_report
report_tns >> $timing_report
report_checks -path_delay max -format end -group_path_count 3 -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 1 -fields {input_pin slew cap fanout} -digits 1 >> $timing_report
puts $summary "wns_ps\t[format %.1f [worst_slack -max]]"
puts $summary "tns_ps\t[format %.1f [total_negative_slack -max]]"

# worst slack of each group
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  set end_pin [get_full_name [get_property $path_end endpoint]]
  set group [expr {[llength [get_ports -quiet $end_pin]] ? "outputs" : "top"}]
  regexp {^(u_[^.]+)\.} $end_pin -> group
  puts $summary "worst\t$group\t[format %.1f [get_property $path_end slack]]\t$end_pin"
}

# A loop runs from a register's outputs through its logic back to its own D pins, any bit to any bit.
# The delay of a path is split by whether each step ends on a cell's output (cell) or on an input (wire).
proc loop_report {title pattern} {
  set registers {}
  foreach data_pin [get_pins -quiet $pattern/D] {
    set cell [get_full_name [get_cells -of_objects $data_pin]]
    dict lappend registers [regsub {\[[0-9]+\]\$.*$|\$.*$} $cell {}] $cell
  }
  set worst ""
  dict for {register bits} $registers {
    set data_pins [lmap bit $bits { get_pins $bit/D }]
    foreach path_end [find_timing_paths -path_delay max -from [get_cells $bits] -to $data_pins] {
      if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
        set worst $path_end
      }
    }
  }
  if {$worst eq ""} {
    error "no register loop matches $pattern"
  }
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point [get_property $worst points] {
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property [get_property $point pin] direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $step}]
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $arrival
  }
  set start_pin [get_full_name [get_property $worst startpoint]]
  set end_pin [get_full_name [get_property $worst endpoint]]
  puts $::summary [format "loop\t%s\t%.1f\t%.1f\t%.1f\t%s\t%s" $title [get_property $worst slack] $cell_delay $wire_delay $start_pin $end_pin]
  report_checks -path_delay max -from [get_pins $start_pin] -to [get_pins $end_pin] \
    -fields {input_pin slew cap fanout} -digits 1 >> $::timing_report
}
loop_report depth_test $loop_depth_test
loop_report accumulate $loop_accumulate

# where each unit lies: cells and the 10th, 50th and 90th percentiles of x and y in um
set block [ord::get_db_block]
set units_placed {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_[^.]+)} $name -> unit]} {
    continue
  }
  regexp {^(u_lane_array\.g_group\[[0-9]+\])} $name -> unit
  regexp {^(u_requant\.u_unit_[a-z]+)} $name -> unit
  lassign [$inst getLocation] x y
  dict lappend units_placed $unit [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
dict for {unit points} $units_placed {
  set count [llength $points]
  set spans {}
  foreach axis {0 1} {
    set values [lsort -real [lmap point $points { lindex $point $axis }]]
    foreach share {0.1 0.5 0.9} {
      lappend spans [format %.1f [lindex $values [expr {int($share * ($count - 1))}]]]
    }
  }
  puts $summary "unit\t$unit\t$count\t[join $spans \t]"
}

# threshold-voltage share of the standard cells
set counts {L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> vt] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts SL]}]
puts $summary "cells\t$cells"
puts $summary [format "slvt_share\t%.3f" [expr {double([dict get $counts SL]) / $cells}]]
close $summary
puts [read [set file [open $build/3_3_place_summary.txt]]]
close $file
