name,figure,value
pfe,bench_cycles_per_point,48
pfe,bench_output_points,3346
pfe,cell_area_um2,6940.63
pfe,core_area_um2,26905.6
pfe,die_area_um2,27626.4
pfe,excepted_endpoints,1298
pfe,exceptions,16
pfe,hold_slack_ns,0.010305
pfe,max_delays_ns,0.9
pfe,period_ns,0.909
pfe,power_mw,35.5668
pfe,setup_slack_ns,0.111868
pfe,synth_cells,35534
pfe,timed_endpoints,43500
pfe,wire_length_um,269141
pfe_1g2,bench_cycles_per_point,48
pfe_1g2,bench_output_points,3346
pfe_1g2,cell_area_um2,6940.63
pfe_1g2,core_area_um2,26905.6
pfe_1g2,die_area_um2,27626.4
pfe_1g2,excepted_endpoints,1298
pfe_1g2,exceptions,16
pfe_1g2,hold_slack_ns,0.010305
pfe_1g2,max_delays_ns,0.833
pfe_1g2,period_ns,0.833
pfe_1g2,power_mw,38.684
pfe_1g2,setup_slack_ns,0.035868
pfe_1g2,synth_cells,35534
pfe_1g2,timed_endpoints,43500
pfe_1g2,wire_length_um,269141
pfe_compact,bench_cycles_per_point,48
pfe_compact,bench_output_points,3346
pfe_compact,cell_area_um2,6905.37
pfe_compact,core_area_um2,19421.4
pfe_compact,die_area_um2,20034.4
pfe_compact,excepted_endpoints,1298
pfe_compact,exceptions,16
pfe_compact,hold_slack_ns,0.009634
pfe_compact,max_delays_ns,0.9
pfe_compact,period_ns,0.909
pfe_compact,power_mw,35.4092
pfe_compact,setup_slack_ns,0.050213
pfe_compact,synth_cells,35534
pfe_compact,timed_endpoints,43500
pfe_compact,wire_length_um,270899
pfe_m128,bench_cycles_per_point,48
pfe_m128,bench_output_points,3346
pfe_m128,cell_area_um2,6955.1
pfe_m128,core_area_um2,26905.6
pfe_m128,die_area_um2,27626.4
pfe_m128,excepted_endpoints,1298
pfe_m128,exceptions,16
pfe_m128,hold_slack_ns,0.009473
pfe_m128,max_delays_ns,0.9
pfe_m128,period_ns,0.909
pfe_m128,power_mw,36.3502
pfe_m128,setup_slack_ns,0.042872
pfe_m128,synth_cells,35260
pfe_m128,timed_endpoints,44460
pfe_m128,wire_length_um,288179
