set failures {}
set columns [list instance cell internal_w switching_w leakage_w total_w]

proc fail {message} {
  lappend ::failures $message
}

proc need {path} {
  if {![file exists $path]} {
    error "no $path"
  }
  return $path
}

proc near {value reference} {
  expr {abs($value - $reference) <= 1e-12 + 1e-6 * abs($reference)}
}

# instance, cell and four figures in watts, or an error naming the line
proc power_row {fields where} {
  if {[llength $fields] != 6 || [lindex $fields 0] eq "" || [lindex $fields 1] eq ""} {
    error "$where: unparsed line: [join $fields \t]"
  }
  foreach value [lrange $fields 2 end] {
    if {![string is double -strict $value]} {
      error "$where: unparsed line: [join $fields \t]"
    }
  }
  return $fields
}

# The run's power script keeps its library list in the sign-off's namespace; evaluate that one line in a
# safe interpreter instead of sourcing the script.
proc kit_libraries {run views} {
  set source [open [need $run/power/power.tcl]]
  set line [lsearch -inline -regexp [split [read $source] \n] {^set ::so::libs }]
  close $source
  if {$line eq ""} {
    error "$run/power/power.tcl lists no libraries"
  }
  set reader [interp create -safe]
  $reader eval {namespace eval ::so {}}
  set libs [$reader eval $line]
  interp delete $reader
  set tails [lmap view $views {file tail $view}]
  set kit {}
  foreach lib $libs {
    if {[file tail $lib] in $tails} {
      set tails [lsearch -all -inline -not -exact $tails [file tail $lib]]
    } else {
      lappend kit [need $lib]
    }
  }
  if {[llength $tails]} {
    error "the run's power script does not read $tails"
  }
  return $kit
}

proc spef_divider {spef} {
  set source [open $spef]
  for {set count 0} {$count < 100 && [gets $source line] >= 0} {incr count} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      close $source
      return $divider
    }
  }
  close $source
  error "$spef has no *DIVIDER in its header"
}

# power of each SRAM instance in the run's layout, parasitics and activity, with the given SRAM views
proc sram_power {run kit views} {
  foreach lib [concat $kit $views] {
    read_liberty $lib
  }
  read_db $run/layout/final.odb
  set spef $run/parasitics/TT.spef
  sta::set_path_divider [spef_divider $spef]
  read_spef $spef
  sta::set_path_divider /
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $run/power/ports.sdc
  # the activity file fills an array in the sign-off's namespace
  namespace eval ::so {}
  source $run/activity/activity.tcl

  set files [lmap view $views {file normalize $view}]
  set rows {}
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {![string match fakeram* $cell]} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $inst]]
    set model [$inst liberty_cell]
    if {$model eq "NULL"} {
      error "$name ($cell) has no Liberty model"
    }
    set file [file normalize [get_property [$model liberty_library] filename]]
    if {$file ni $files} {
      error "$name takes $cell from $file, none of [join $views {, }]"
    }
    dict set rows $name [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]]
  }
  if {![dict size $rows]} {
    error "the layout holds no fakeram instance"
  }
  return $rows
}

foreach name {RUN_DIR SCRATCH_DIR} {
  if {![info exists ::env($name)]} {
    puts "sram_power: FAIL $name is not set"
    exit 1
  }
}
set run $::env(RUN_DIR)
set scratch $::env(SCRATCH_DIR)
set views [lsort [glob -nocomplain -directory $run/power *.lib]]
set clock_views [lmap view $views {file join $scratch clock_views [file tail $view]}]

# second pass, with the clock pin's internal power alone, started by the first
if {[info exists ::env(SRAM_POWER_PASS)]} {
  if {[catch {
    set rows [sram_power $run [kit_libraries $run $views] $clock_views]
    set out [open $scratch/clock_pass.tsv w]
    foreach row [dict values $rows] {
      puts $out [join $row \t]
    }
    close $out
  } error]} {
    puts "clock pass: $error"
    exit 1
  }
  exit 0
}

set start [clock seconds]
set child ""
if {[catch {
  if {![info exists ::env(SRAM_SPLIT_OUT)]} {
    error "SRAM_SPLIT_OUT is not set"
  }
  set output $::env(SRAM_SPLIT_OUT)
  file delete $output
  foreach file {layout/final.odb parasitics/TT.spef power/ports.sdc activity/activity.tcl power/instances.tsv} {
    need $run/$file
  }
  if {![llength $views]} {
    error "no SRAM view in $run/power"
  }
  set kit [kit_libraries $run $views]
  file mkdir $scratch
  file delete -force $scratch/clock_views $scratch/clock_pass.tsv

  # views with the clock pin's internal power alone
  set helper [file join [file dirname [file normalize [info script]]] sram_liberty.py]
  if {[catch {exec python3 $helper --out $scratch/clock_views {*}$views} text]} {
    regexp -line {^sram_liberty: FAIL (.*)$} $text -> text
    error "stripped views: $text"
  }
  set view_cells {}
  foreach line [split $text \n] {
    lassign [split $line \t] cell file kept pins
    dict set view_cells $cell $file
    puts "$cell ($file): $kept internal_power groups kept at clk, removed at $pins"
  }

  # The copies keep their library names, and the reader skips a library whose name it holds already, so
  # the clock pass runs in a second process, alongside this one.
  set ::env(SRAM_POWER_PASS) clock
  set child [open "|[list openroad -no_splash -no_init -exit [file normalize [info script]] > $scratch/clock_pass.log 2>@1]" w]
  unset ::env(SRAM_POWER_PASS)
  set full [sram_power $run $kit $views]
  set running $child
  set child ""
  if {[catch {close $running}]} {
    set source [open $scratch/clock_pass.log]
    set last [lindex [split [string trim [read $source]] \n] end]
    close $source
    error "the clock pass failed: $last (log $scratch/clock_pass.log)"
  }
  set clock {}
  set source [open [need $scratch/clock_pass.tsv]]
  while {[gets $source line] >= 0} {
    set row [power_row [split $line \t] $scratch/clock_pass.tsv]
    dict set clock [lindex $row 0] $row
  }
  close $source

  # SRAM lines of the instance table
  set table {}
  set source [open $run/power/instances.tsv]
  if {[gets $source header] < 0 || [split $header \t] ne $columns} {
    close $source
    error "$run/power/instances.tsv: header is not $columns"
  }
  set number 1
  while {[gets $source line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[string match fakeram* [lindex $fields 1]]} {
      dict set table [lindex $fields 0] [power_row $fields $run/power/instances.tsv:$number]
    }
  }
  close $source

  # both passes against the table
  set names [lsort -unique [concat [dict keys $table] [dict keys $full] [dict keys $clock]]]
  set parts {}
  foreach name $names {
    set missing {}
    foreach {label rows} [list "instance table" $table "first pass" $full "clock pass" $clock] {
      if {![dict exists $rows $name]} {
        lappend missing $label
      }
    }
    if {[llength $missing]} {
      fail "$name is missing from the [join $missing { and }]"
      continue
    }
    lassign [dict get $table $name] - cell internal switching leakage total
    lassign [dict get $full $name] - full_cell full_internal full_switching full_leakage full_total
    lassign [dict get $clock $name] - - clock_internal clock_switching clock_leakage
    if {![dict exists $view_cells $cell]} {
      fail "$name is a $cell, which no SRAM view defines"
      continue
    }
    if {$full_cell ne $cell} {
      fail "$name is a $full_cell in the first pass and a $cell in the instance table"
    }
    foreach part {internal switching leakage} {
      if {![near [set full_$part] [set $part]]} {
        fail "$name: $part power is [set full_$part] W in the first pass and [set $part] W in the instance table"
      }
    }
    foreach part {switching leakage} {
      if {![near [set clock_$part] [set full_$part]]} {
        fail "$name: $part power is [set clock_$part] W in the clock pass and [set full_$part] W in the first pass"
      }
    }
    if {$clock_internal > $full_internal + 1e-12 + 1e-6 * $full_internal} {
      fail "$name: the clock pin draws $clock_internal W, more than the $full_internal W of all pins"
    }
    if {![dict exists $parts $cell]} {
      dict set parts $cell {0 0.0 0.0 0.0 0.0 0.0}
    }
    set sums [dict get $parts $cell]
    set values [list 1 $full_leakage $clock_internal [expr {$full_internal - $clock_internal}] $full_switching $full_total]
    dict set parts $cell [lmap sum $sums value $values {expr {$sum + $value}}]
  }
  if {![dict size $parts] && ![llength $failures]} {
    fail "no SRAM instance to split"
  }

  if {![llength $failures]} {
    set out [open $output w]
    puts $out "cell\tinstances\tleakage_mw\tclock_mw\tinput_pins_mw\tswitching_mw\ttotal_mw"
    set summary {}
    foreach cell [lsort [dict keys $parts]] {
      set values [lassign [dict get $parts $cell] count]
      puts $out [join [list $cell $count {*}[lmap value $values {format %.6f [expr {$value * 1e3}]}]] \t]
      lassign $values - clock_pin input_pins
      lappend summary [format "%d x %s clock %.3f mW, input pins %.3f mW" $count $cell [expr {$clock_pin * 1e3}] [expr {$input_pins * 1e3}]]
    }
    close $out
  }
} error]} {
  fail $error
  if {$child ne ""} {
    catch {exec kill [pid $child]}
  }
}

if {[llength $failures]} {
  puts "sram_power: FAIL [string map {\n { }} [join $failures {; }]]"
  exit 1
}
puts "sram_power: PASS [llength $names] SRAM instances agree with the instance table; [join $summary {; }]; [expr {[clock seconds] - $start}] s"
exit 0
