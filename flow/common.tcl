source flow/settings.tcl
# a derivative's settings, where the build is one, override pfe's
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_macros {
  read_lef $platform/lef/$macro.lef
}

# slow corner
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro $sram_macros {
  read_liberty $lib_dir/$macro.lib
}

# The RVT buffer drives the ports in the constraints only, and the platform bars the smallest drives.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL*}

# clearance band along the keep-out's inner edges, in database units, from the figures that
# flow/keepout_band.tcl read from the technology LEF into the build folder
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set keepout_cuts {V1 V2 V3 V4 V5 V6}

proc keepout_band {name} {
  if {![info exists ::keepout_band]} {
    set figures $::build/keepout_band.tcl
    if {![file exists $figures]} {
      error "keepout_band: no $figures"
    }
    uplevel #0 [list source $figures]
  }
  if {![dict exists $::keepout_band $name]} {
    error "keepout_band: no band for $name in $::build/keepout_band.tcl"
  }
  ord::microns_to_dbu [dict get $::keepout_band $name]
}

proc keepout_band_widest {} {
  set widest 0
  foreach layer [concat $::keepout_layers $::keepout_cuts] {
    set widest [expr {max($widest, [keepout_band $layer])}]
  }
  return $widest
}

proc load_design {} {
  if {[info exists ::env(STAGE_IN)] && [string match *.odb $::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
  } else {
    read_verilog $::env(SYNTH_NETLIST)
    link_design pfe
  }
  with_output_to_variable ::sdc_messages { read_sdc $::env(SDC_FILE) }
  puts -nonewline $::sdc_messages
  source $::platform/setRC.tcl
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc masters_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}
