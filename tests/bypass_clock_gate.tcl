# A bad input for the clock report: the final database with its busiest clock gate bypassed, so that
# the flops behind it run on the free clock although the free-clock list does not name them.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

set busiest ""
set most 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$loads > $most} {
    set busiest $inst
    set most $loads
  }
}
if {$busiest eq ""} {
  error "no clock gate in $::env(STAGE_IN)"
}

set root [[$busiest findITerm CLK] getNet]
set gated [[$busiest findITerm GCLK] getNet]
foreach iterm [$gated getITerms] {
  if {[$iterm getInst] ne $busiest} {
    $iterm disconnect
    $iterm connect $root
  }
}
puts "bypassed [$busiest getName] with [expr {$most - 1}] loads"
write_db $::env(BAD_OUT)
