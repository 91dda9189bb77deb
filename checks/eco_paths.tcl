source flow/corners.tcl
set ::clock_tree_built 1

# worst setup at the slow corner and hold at the fast one through each net that the metal change
# routed; tie nets carry no path
proc worst_path {net corner side} {
  lindex [find_timing_paths -through $net -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack] 0
}

if {[catch {
  set spef [file rootname $::env(STAGE_IN)].spef
  set changed_file $::build/eco/changed.txt
  foreach file [list $::env(STAGE_IN) $spef $changed_file] {
    if {![file exists $file]} {
      error "no $file"
    }
  }
  load_stage
  read_spef $spef

  set report [open $::build/eco_paths.rpt w]
  puts $report "net\tsetup_ps_ss\thold_ps_ff\tstart\tend"
  set worst {}
  set stream [open $changed_file]
  set names [split [string trim [read $stream]] \n]
  close $stream
  foreach name $names {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      error "net $name of the patch is not in the final netlist"
    }
    set late [worst_path $net ss max]
    set early [worst_path $net ff min]
    if {$late eq "" && $early eq ""} {
      puts $report "$name\t-\t-\tconstant\t-"
      continue
    }
    if {$late eq "" || $early eq ""} {
      error "net $name has a path at one corner only"
    }
    set setup [get_property $late slack]
    set hold [get_property $early slack]
    puts $report [format "%s\t%.1f\t%.1f\t%s\t%s" $name $setup $hold \
      [get_full_name [get_property $late startpoint]] [get_full_name [get_property $late endpoint]]]
    foreach {side slack path} [list setup $setup $late hold $hold $early] {
      if {![dict exists $worst $side] || $slack < [lindex [dict get $worst $side] 0]} {
        dict set worst $side [list $slack $name]
      }
    }
  }
  if {![dict exists $worst setup]} {
    error "no timed path through any net of the patch"
  }

  # the two worst paths in full
  lassign [dict get $worst setup] setup setup_net
  lassign [dict get $worst hold] hold hold_net
  close $report
  set report_file $::build/eco_paths.rpt
  with_output_to_variable text {
    report_checks -through [get_nets $setup_net] -scenes ss -path_delay max -fields {slew cap fanout} -digits 1
    report_checks -through [get_nets $hold_net] -scenes ff -path_delay min -fields {slew cap fanout} -digits 1
  }
  set stream [open $report_file a]
  puts $stream $text
  close $stream
} message]} {
  puts "eco_paths: FAIL $message"
  exit 1
}

if {$setup < 0 || $hold < 0} {
  puts "eco_paths: FAIL setup [format %.1f $setup] ps through $setup_net at ss, hold [format %.1f $hold] ps through $hold_net at ff"
  exit 1
}
puts "eco_paths: PASS worst setup [format %.1f $setup] ps through $setup_net at ss, worst hold [format %.1f $hold] ps through $hold_net at ff"
exit 0
