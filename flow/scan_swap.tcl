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

save_stage 2_2_scan
