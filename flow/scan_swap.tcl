source flow/common.tcl
load_design

# Each plain flop becomes its scan twin of the same drive and Vt, under the same name.
# The twins have only QN, like the flops that synthesis picked, so no logic changes.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst [$db findMaster SDFH${drive}_ASAP7_75t_$vt]]
  }
}
foreach flop $flops {
  lassign $flop inst twin
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
}
puts "scan flops: [llength $flops]"

# Synthesis ties the test enable of the clock gates that it inferred low. Each goes to scan_en, so
# that every flop behind a gate shifts.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  set tied 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    error "clock gate [$inst getName] has its test enable on [$net getName], neither tied low nor scan_en"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "clock gates moved to scan_en: $gates"

save_stage 2_2_scan
