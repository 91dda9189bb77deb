source flow/corners.tcl
load_stage
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# clock wires
# The tree is routed on M4 to M7, so it is estimated with M5's values rather than the platform's
# average, which is nearly three times as resistive.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# trees for clk and hclk
# Each SRAM clock pin sits behind its own clock gate, which the builder takes as a gate and balances
# with the flops behind it, so the macros need no tree of their own. The skew bound keeps the builder
# from spending skew on timing, because port budgets count from the mean register arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set max_skew 40
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew $max_skew
report_cts -out_file $build/4_1_cts.rpt

# port budgets against the built tree
reread_modes
estimate_parasitics -placement

# repair at both corners
set setup_margin 10
set hold_margin 15
repair_design
repair_timing -setup -setup_margin $setup_margin

# The SRAM inputs need 50 ps of hold at every corner, which the delay cells pay in less area than
# chains of buffers. They are freed for hold alone, because setup repair put them on nets with many
# loads, whose slew then broke the limit at the slow corner.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# reports
foreach scene {ss ff} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end > $build/4_1_cts_setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end > $build/4_1_cts_hold_$scene.rpt
}
report_worst_slack -max
report_worst_slack -min
report_clock_skew

save_stage 4_1_cts
