source flow/corners.tcl
set ::clock_tree_built 1
load_stage

# final database and netlist
# Both are written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} \
  $build/6_final.v

# parasitics
# The kit has one set of extraction rules, so one SPEF serves the slow and the fast corner alike.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

# timing on the extracted wires
set report $build/6_final_timing.rpt
file delete $report
foreach scene [get_scenes] {
  set name [get_name $scene]
  report_checks -scenes $name -path_delay max -group_path_count 5 -format end >> $report
  report_checks -scenes $name -path_delay min -group_path_count 5 -format end >> $report
}
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_clock_skew -hold

# GDS
# The cells' layouts are merged with the platform's technology and layer map, read where they lie.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_macros {
  lappend lef_files $platform/lef/$macro.lef
}
set cell_gds [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
exec klayout -zz -r flow/stream.py \
  -rd def_file=$build/6_final.def \
  -rd gds_out=$build/6_final.gds \
  -rd tech_file=$platform/KLayout/asap7.lyt \
  -rd lef_files=$lef_files \
  -rd cell_gds=$cell_gds \
  -rd top=pfe \
  -rd allow_empty=fakeram.* >@ stdout 2>@ stderr
