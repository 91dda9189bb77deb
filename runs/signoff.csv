name,figure,value
pfe,bench_cycles_per_point,48
pfe,bench_output_points,3346
pfe,cell_area_um2,6981.59
pfe,core_area_um2,26905.6
pfe,die_area_um2,27626.4
pfe,excepted_endpoints,1298
pfe,exceptions,16
pfe,hold_slack_ns,0.008194
pfe,max_delays_ns,0.9
pfe,period_ns,0.909
pfe,power_mw,35.7165
pfe,setup_slack_ns,0.110546
pfe,synth_cells,35466
pfe,timed_endpoints,43510
pfe,wire_length_um,275388
pfe_1g2,bench_cycles_per_point,48
pfe_1g2,bench_output_points,3346
pfe_1g2,cell_area_um2,6981.59
pfe_1g2,core_area_um2,26905.6
pfe_1g2,die_area_um2,27626.4
pfe_1g2,excepted_endpoints,1298
pfe_1g2,exceptions,16
pfe_1g2,hold_slack_ns,0.008194
pfe_1g2,max_delays_ns,0.833
pfe_1g2,period_ns,0.833
pfe_1g2,power_mw,38.8456
pfe_1g2,setup_slack_ns,0.034546
pfe_1g2,synth_cells,35466
pfe_1g2,timed_endpoints,43510
pfe_1g2,wire_length_um,275388
pfe_compact,bench_cycles_per_point,48
pfe_compact,bench_output_points,3346
pfe_compact,cell_area_um2,6884.5
pfe_compact,core_area_um2,19421.4
pfe_compact,die_area_um2,20034.4
pfe_compact,excepted_endpoints,1298
pfe_compact,exceptions,16
pfe_compact,hold_slack_ns,0.011684
pfe_compact,max_delays_ns,0.9
pfe_compact,period_ns,0.909
pfe_compact,power_mw,35.3006
pfe_compact,setup_slack_ns,0.045538
pfe_compact,synth_cells,35466
pfe_compact,timed_endpoints,43510
pfe_compact,wire_length_um,260248
pfe_m128,bench_cycles_per_point,48
pfe_m128,bench_output_points,3346
pfe_m128,cell_area_um2,6916.2
pfe_m128,core_area_um2,26905.6
pfe_m128,die_area_um2,27626.4
pfe_m128,excepted_endpoints,1298
pfe_m128,exceptions,16
pfe_m128,hold_slack_ns,0.007726
pfe_m128,max_delays_ns,0.9
pfe_m128,period_ns,0.909
pfe_m128,power_mw,36.4327
pfe_m128,setup_slack_ns,0.051683
pfe_m128,synth_cells,35464
pfe_m128,timed_endpoints,44486
pfe_m128,wire_length_um,289144
