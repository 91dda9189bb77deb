source flow/corners.tcl
set views $::env(VIEWS_DIR)
set side $::env(VIEWS_SIDE)
set mode $::env(MODES)
set corner $::env(CORNERS)
if {[llength $mode] != 1 || [llength $corner] != 1} {
  error "views_timing: give one mode in MODES and one corner in CORNERS"
}
set result [open $::env(VIEWS_RESULT) w]

proc record {kind args} {
  puts $::result [join [concat $kind $args] \t]
}

proc record_lines {kind text} {
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      record $kind [string trim $line]
    }
  }
}

# The kit's RVT cells have no LEF, and the constraints use one of them only to drive the ports.
proc record_warnings {kind text} {
  foreach line [split $text \n] {
    if {[regexp {\[(WARNING|ERROR) } $line] && ![string match {*ORD-2056*} $line]} {
      record $kind [string trim $line]
    }
  }
}

# Paths that end without a clock are left out: a maximum delay from a port also ends where case
# analysis cuts the path, and a timing model has no such end.
proc worst_slack {port side} {
  set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach path [find_timing_paths $from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $path endpoint_clock] ne ""} {
      return [format %.3f [get_property $path slack]]
    }
  }
  return none
}

# A port or pin meets nothing when its net holds no pin besides its own.
proc dangling {object own_pins} {
  set nets [get_nets -quiet -of_objects $object]
  expr {![llength $nets] || [llength [get_pins -quiet -of_objects $nets]] <= $own_pins}
}

if {[catch {
  # design of this side
  if {$side eq "flat"} {
    with_output_to_variable messages {
      read_verilog $views/pfe.v
      link_design pfe
    }
  } else {
    with_output_to_variable messages {
      read_lef $views/pfe.lef
      read_liberty -corner $corner $views/pfe_$corner.lib
      read_verilog $::env(VIEWS_WRAPPER)
      link_design pfe_top
    }
  }
  record_warnings link_message $messages

  # constraints, with every message kept
  with_output_to_variable messages { read_sdc -mode $mode $::env(VIEWS_SDC) }
  record_lines sdc_message $messages

  if {$side eq "flat"} {
    with_output_to_variable messages { read_spef $views/pfe.spef }
    record_warnings spef_message $messages

    # nets without parasitics
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    foreach line [split $text \n] {
      if {[regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet [string map {\\ {}} $name]]
        if {![llength $pin]} {
          set pin [get_pins -quiet $name]
        }
        record unannotated $name [expr {[llength $pin] ? [dangling $pin 1] : "unknown"}]
      }
    }

    # timer's own setup checks
    with_output_to_variable text { check_setup -verbose }
    set heading ""
    foreach line [split $text \n] {
      if {[regexp {^Warning: (.*)$} $line -> heading]} {
        record setup_warning $heading
      } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        set port [get_ports -quiet $name]
        set unused [expr {[llength $port] && [get_property $port direction] eq "input" && [dangling $port 0]}]
        record setup_item $heading $name $unused
      }
    }
  }

  # clock arrival at each reference pin
  if {[info exists ::env(VIEWS_REFERENCE_PINS)]} {
    set list [open $::env(VIEWS_REFERENCE_PINS)]
    foreach name [split [string trim [read $list]] \n] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        error "reference pin $name not found"
      }
      with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
      foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
          record reference $name $clock $early $late
        }
      }
    }
    close $list
  }

  # worst setup and hold slack at every port
  foreach port [concat [all_inputs] [all_outputs]] {
    record slack [get_full_name $port] [get_property $port direction] [worst_slack $port max] [worst_slack $port min]
  }
} error]} {
  close $result
  puts "views_timing: FAIL $error"
  exit 1
}

close $result
puts "views_timing: done $side $mode $corner"
exit 0
