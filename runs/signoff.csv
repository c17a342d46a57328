name,figure,value
rru,bench_passthrough_mb_cycles,3
rru,bench_refined_mb_cycles,234
rru,bench_traffic_end_ns,35276.8
rru,bench_traffic_start_ns,8689.8
rru,cell_area_um2,12698.2
rru,core_area_um2,50883
rru,die_area_um2,52907.9
rru,excepted_endpoints,2056
rru,exceptions,17
rru,hold_slack_ns,0.008422
rru,max_delays_ns,0.941
rru,period_ns,0.941
rru,power_mw,55.8916
rru,setup_slack_ns,0.11099
rru,synth_cells,61937
rru,timed_endpoints,76214
rru,wire_length_um,634102
rru_1200,bench_passthrough_mb_cycles,3
rru_1200,bench_refined_mb_cycles,234
rru_1200,bench_traffic_end_ns,32183.5
rru_1200,bench_traffic_start_ns,8647.9
rru_1200,cell_area_um2,12698.2
rru_1200,core_area_um2,50883
rru_1200,die_area_um2,52907.9
rru_1200,excepted_endpoints,2056
rru_1200,exceptions,17
rru_1200,hold_slack_ns,0.008422
rru_1200,max_delays_ns,0.833
rru_1200,period_ns,0.833
rru_1200,power_mw,60.0865
rru_1200,setup_slack_ns,0.018205
rru_1200,synth_cells,61937
rru_1200,timed_endpoints,76214
rru_1200,wire_length_um,634102
rru_eco,bench_passthrough_mb_cycles,3
rru_eco,bench_refined_mb_cycles,234
rru_eco,bench_traffic_end_ns,35276.8
rru_eco,bench_traffic_start_ns,8689.8
rru_eco,cell_area_um2,13279.2
rru_eco,core_area_um2,50883
rru_eco,die_area_um2,52907.9
rru_eco,excepted_endpoints,1924
rru_eco,exceptions,17
rru_eco,hold_slack_ns,0.008027
rru_eco,max_delays_ns,0.941
rru_eco,period_ns,0.941
rru_eco,power_mw,63.8057
rru_eco,setup_slack_ns,0.026667
rru_eco,synth_cells,69744
rru_eco,timed_endpoints,75802
rru_eco,wire_length_um,635113
rru_eco_metal,bench_passthrough_mb_cycles,3
rru_eco_metal,bench_refined_mb_cycles,234
rru_eco_metal,bench_traffic_end_ns,35276.8
rru_eco_metal,bench_traffic_start_ns,8689.8
rru_eco_metal,cell_area_um2,12646
rru_eco_metal,core_area_um2,50883
rru_eco_metal,die_area_um2,52907.9
rru_eco_metal,excepted_endpoints,2056
rru_eco_metal,exceptions,17
rru_eco_metal,hold_slack_ns,0.006851
rru_eco_metal,max_delays_ns,0.941
rru_eco_metal,period_ns,0.941
rru_eco_metal,power_mw,55.5834
rru_eco_metal,setup_slack_ns,0.128124
rru_eco_metal,synth_cells,62465
rru_eco_metal,timed_endpoints,76254
rru_eco_metal,wire_length_um,628569
rru_eco_metal_1200,bench_passthrough_mb_cycles,3
rru_eco_metal_1200,bench_refined_mb_cycles,234
rru_eco_metal_1200,bench_traffic_end_ns,32183.5
rru_eco_metal_1200,bench_traffic_start_ns,8647.9
rru_eco_metal_1200,cell_area_um2,12646
rru_eco_metal_1200,core_area_um2,50883
rru_eco_metal_1200,die_area_um2,52907.9
rru_eco_metal_1200,excepted_endpoints,2056
rru_eco_metal_1200,exceptions,17
rru_eco_metal_1200,hold_slack_ns,0.006851
rru_eco_metal_1200,max_delays_ns,0.833
rru_eco_metal_1200,period_ns,0.833
rru_eco_metal_1200,power_mw,59.7413
rru_eco_metal_1200,setup_slack_ns,0.020124
rru_eco_metal_1200,synth_cells,62465
rru_eco_metal_1200,timed_endpoints,76254
rru_eco_metal_1200,wire_length_um,628569
