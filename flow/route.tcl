source flow/corners.tcl
set ::clock_tree_built 1
load_stage
set_wire_rc -clock -layer M5

# routing layers
# Signals and clocks stay on M1 to M7, and M8 and M9 carry only the grid.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# capacity adjustments
# Pin access crowds M2 and M3, so they keep half and a third of their tracks free, and the upper
# layers keep 15% for long nets. Judged at global route, this and the platform's flat 25% both end
# without overflow, with the tightest gcell near 90% full.
set m2_adjustment 0.5
set m3_adjustment 0.3
set upper_adjustment 0.15
set_global_routing_layer_adjustment M2 $m2_adjustment
set_global_routing_layer_adjustment M3 $m3_adjustment
set_global_routing_layer_adjustment M4-$max_signal_layer $upper_adjustment

# global route
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach scene {ss ff} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end > $build/5_1_grt_setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end > $build/5_1_grt_hold_$scene.rpt
}
report_worst_slack -max
report_worst_slack -min

# repair on the global routes
set setup_margin 5
set hold_margin 10
# The limits keep a margin for the step from estimated to extracted wires.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
# delay cells for hold alone, as in the tree stage
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas
# The kit's technology LEF states no antenna rules and has no diode cell, so the check should find
# nothing, and only metal bridges are left as a repair.
set antenna_violations [check_antennas -report_file $build/5_1_grt_antennas.rpt]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
}

save_stage 5_1_grt

# detailed route
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $build/5_2_route_antennas.rpt

save_stage 5_2_route

# filler
# Plain fillers only, in both Vt implants, because decap cells placed over routed wires can break
# their spacing.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage 5_3_fill
