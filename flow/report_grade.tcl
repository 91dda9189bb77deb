# flat timing of the final layout at a grade that is reported, not signed off: the derivative's
# routed netlist and extracted wires against the 1.2 GHz constraints (SDC_GRADE), one corner a session
source flow/corners.tcl
set ::clock_tree_built 1
load_stage
read_spef $build/6_final.spef
set corner [lindex $corners 0]
set report $build/report_$sdc_grade.txt
set out [open $report a]
foreach mode $modes {
  set_mode $mode
  set scene [expr {$mode eq [lindex $modes 0] ? $corner : "${mode}_$corner"}]
  set setup [worst_slack -scene $scene -max]
  set hold [worst_slack -scene $scene -min]
  puts $out [format "report_grade: grade %s mode %s corner %s setup %.1f ps hold %.1f ps" $sdc_grade $mode $corner $setup $hold]
  with_output_to_variable paths { report_checks -scenes $scene -path_delay max -group_path_count 3 -format end }
  puts $out $paths
}
close $out
puts [exec grep {^report_grade:} $report]
