# gatesyn script: gatesyn tools/synth.tcl, with the settings in the environment (tools/tools.mk)

set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# slow corner, LVT first, SLVT allowed
set libs {}
foreach vt {LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}

# RVT buffers only for the port drivers of the constraints
lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# macros last, since the first library sets the units
foreach macro $::env(SRAM_MACROS) {
  lappend libs $lib_dir/$macro.lib
}
read_liberty $libs

set_thread_count $::env(THREADS)

# cells kept out of the netlist
# Flops stay plain DFFHQN in LVT because layout swaps them for their SDFH twins, and DFFHQx4 has none.
# The platform bars the smallest drives to ease routing.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* ICG* *DFF*_SL}
unset_dont_use ICGx2_ASAP7_75t_L
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# registers as written, for the equivalence and crossing checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates on register groups that hold under an enable
# Their test enable comes out tied low, and the scan swap stage moves it to scan_en.
set_clock_gating -cells ICGx2_ASAP7_75t_L

# units stay apart in the cell names only
set_keep_hierarchy -all -across

# the whole macro, or one unit for the unit tests' gate-level runs
set top pfe
if {[info exists ::env(SYNTH_TOP)]} {
  set top $::env(SYNTH_TOP)
}
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_hints $out/hints

write_netlist -flat -paths $::env(SYNTH_NETLIST)
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
