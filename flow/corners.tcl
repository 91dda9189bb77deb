source flow/settings.tcl
# a derivative's settings, where the build is one, override pfe's
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}]
set_thread_count $::env(THREADS)

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_macros {
  read_lef $platform/lef/$macro.lef
}

# slow and fast corners
# The SRAM views are typical only, so both corners read the same file and the constraints derate it.
define_corners {*}$corners
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set tag [string toupper $corner]
  set libs {}
  foreach vt {LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  foreach macro $sram_macros {
    lappend libs $lib_dir/$macro.lib
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  set corner_libs($corner) $libs
}

# same cell choice as the front of the flow
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL*}

# One layout serves two grades: the flow closes against the 1.2 GHz constraints (settings.tcl), and a
# check that judges the layout at a grade names it in SDC_GRADE (1g1 for 1.1 GHz, 1g2 for 1.2 GHz).
set sdc_grade [expr {[info exists ::env(SDC_GRADE)] ? $::env(SDC_GRADE) : $flow_grade}]
if {$sdc_grade ni {1g1 1g2}} {
  error "corners: no grade $sdc_grade, only 1g1 and 1g2"
}

proc mode_sdc {mode} {
  if {$::sdc_grade eq "1g1"} {
    return $::constraints/${::sdc_prefix}_$mode.sdc
  }
  return $::constraints/${::sdc_prefix}_${mode}_$::sdc_grade.sdc
}

# The first mode takes the corners' scenes, and every other mode gets a scene at each corner.
proc read_modes {} {
  set first 1
  foreach mode $::modes {
    read_sdc -mode $mode [mode_sdc $mode]
    if {!$first} {
      foreach corner $::corners {
        define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner)
      }
    }
    set first 0
  }
  propagate_clocks
}

proc propagate_clocks {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode $::modes {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::modes 0]
}

# Port budgets count from the mean clock arrival once the tree stands, so every mode is read again then.
proc reread_modes {} {
  set ::clock_tree_built 1
  foreach mode $::modes {
    read_sdc -mode $mode [mode_sdc $mode]
  }
  propagate_clocks
}

# Stages after the tree set ::clock_tree_built first, so their budgets count from the tree.
proc load_stage {} {
  read_db $::env(STAGE_IN)
  read_modes
  source $::platform/setRC.tcl
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
