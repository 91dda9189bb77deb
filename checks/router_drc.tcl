source flow/common.tcl

# the router's own rule check over the final DEF, counting what routing leaves uncounted too
# Violations between fixed objects (supplies, blockages, cells) are not counted while routing,
# so the whole DEF is checked again here.
if {[catch {
  set def $::env(CHECK_DEF)
  if {![file exists $def]} {
    error "no $def"
  }
  read_def $def
  set report $build/router_drc.rpt
  file delete $report
  drt::check_drc -output_file $report
  if {![file exists $report]} {
    error "the checker wrote no report"
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
} message]} {
  puts "router_drc: FAIL $message"
  exit 1
}

if {$count > 0} {
  puts "router_drc: FAIL $count violations in $def, listed in $report"
  exit 1
}
puts "router_drc: PASS no violation in $def, counted or not"
