name,figure,value
pfe,bench_cycles_per_point,48
pfe,bench_output_points,3346
pfe,cell_area_um2,7596.63
pfe,core_area_um2,26905.6
pfe,die_area_um2,27626.4
pfe,excepted_endpoints,1302
pfe,exceptions,16
pfe,hold_slack_ns,0.010893
pfe,max_delays_ns,0.9
pfe,period_ns,0.909
pfe,power_mw,45.9822
pfe,setup_slack_ns,0.04694
pfe,synth_cells,42001
pfe,timed_endpoints,43560
pfe,wire_length_um,286216
