name,figure,value
pfe,bench_cycles_per_point,48
pfe,bench_output_points,3346
pfe,cell_area_um2,6989.33
pfe,core_area_um2,26905.6
pfe,die_area_um2,27626.4
pfe,excepted_endpoints,1298
pfe,exceptions,16
pfe,hold_slack_ns,0.009424
pfe,max_delays_ns,0.9
pfe,period_ns,0.909
pfe,power_mw,37.8842
pfe,setup_slack_ns,0.053307
pfe,synth_cells,35501
pfe,timed_endpoints,44352
pfe,wire_length_um,271003
