name,figure,value
pfe,bench_cycles_per_point,48
pfe,bench_output_points,3346
pfe,cell_area_um2,6985.38
pfe,core_area_um2,26905.6
pfe,die_area_um2,27626.4
pfe,excepted_endpoints,1298
pfe,exceptions,16
pfe,hold_slack_ns,0.008507
pfe,max_delays_ns,0.9
pfe,period_ns,0.909
pfe,power_mw,37.8956
pfe,setup_slack_ns,0.037368
pfe,synth_cells,35402
pfe,timed_endpoints,44352
pfe,wire_length_um,273868
pfe_1_2,bench_cycles_per_point,48
pfe_1_2,bench_output_points,3346
pfe_1_2,cell_area_um2,6985.38
pfe_1_2,core_area_um2,26905.6
pfe_1_2,die_area_um2,27626.4
pfe_1_2,excepted_endpoints,1298
pfe_1_2,exceptions,16
pfe_1_2,hold_slack_ns,0.008897
pfe_1_2,max_delays_ns,0.9
pfe_1_2,period_ns,0.909
pfe_1_2,power_mw,37.8957
pfe_1_2,setup_slack_ns,0.037368
pfe_1_2,synth_cells,35385
pfe_1_2,timed_endpoints,44352
pfe_1_2,wire_length_um,274085
