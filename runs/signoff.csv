name,figure,value
reduce_frontend,bench_dense_elements_per_cycle,15.59
reduce_frontend,bench_steady_end_ns,3123
reduce_frontend,bench_steady_start_ns,759
reduce_frontend,cell_area_um2,4460.33
reduce_frontend,core_area_um2,8273.95
reduce_frontend,die_area_um2,8606.78
reduce_frontend,excepted_endpoints,0
reduce_frontend,exceptions,4
reduce_frontend,hold_slack_ns,0.008766
reduce_frontend,period_ns,1
reduce_frontend,power_mw,12.9398
reduce_frontend,setup_slack_ns,0.02151
reduce_frontend,synth_cells,22209
reduce_frontend,timed_endpoints,29892
reduce_frontend,wire_length_um,164015
reduce_frontend_fast,bench_dense_elements_per_cycle,15.59
reduce_frontend_fast,bench_steady_end_ns,2851
reduce_frontend_fast,bench_steady_start_ns,699
reduce_frontend_fast,cell_area_um2,4473.23
reduce_frontend_fast,core_area_um2,8273.95
reduce_frontend_fast,die_area_um2,8606.78
reduce_frontend_fast,excepted_endpoints,0
reduce_frontend_fast,exceptions,4
reduce_frontend_fast,hold_slack_ns,0.007723
reduce_frontend_fast,period_ns,0.909
reduce_frontend_fast,power_mw,14.1044
reduce_frontend_fast,setup_slack_ns,0.032655
reduce_frontend_fast,synth_cells,22344
reduce_frontend_fast,timed_endpoints,29892
reduce_frontend_fast,wire_length_um,161167
reduce_slice,bench_dense_elements_per_cycle,15.59
reduce_slice,bench_steady_end_ns,3123
reduce_slice,bench_steady_start_ns,759
reduce_slice,cell_area_um2,3267.68
reduce_slice,core_area_um2,10981.1
reduce_slice,die_area_um2,11217.6
reduce_slice,excepted_endpoints,0
reduce_slice,exceptions,4
reduce_slice,hold_slack_ns,0.00599
reduce_slice,period_ns,1
reduce_slice,power_mw,40.5384
reduce_slice,setup_slack_ns,0.01193
reduce_slice,synth_cells,18344
reduce_slice,timed_endpoints,20388
reduce_slice,wire_length_um,159323
reduce_slice_fast,bench_dense_elements_per_cycle,15.59
reduce_slice_fast,bench_steady_end_ns,2851
reduce_slice_fast,bench_steady_start_ns,699
reduce_slice_fast,cell_area_um2,3290.65
reduce_slice_fast,core_area_um2,10981.1
reduce_slice_fast,die_area_um2,11217.6
reduce_slice_fast,excepted_endpoints,0
reduce_slice_fast,exceptions,4
reduce_slice_fast,hold_slack_ns,0.007408
reduce_slice_fast,period_ns,0.909
reduce_slice_fast,power_mw,41.1363
reduce_slice_fast,setup_slack_ns,0.02405
reduce_slice_fast,synth_cells,18062
reduce_slice_fast,timed_endpoints,20388
reduce_slice_fast,wire_length_um,153179
reduce_slice_sat,bench_dense_elements_per_cycle,15.59
reduce_slice_sat,bench_steady_end_ns,3123
reduce_slice_sat,bench_steady_start_ns,759
reduce_slice_sat,cell_area_um2,3283.91
reduce_slice_sat,core_area_um2,10981.1
reduce_slice_sat,die_area_um2,11217.6
reduce_slice_sat,eco_cells,184
reduce_slice_sat,excepted_endpoints,0
reduce_slice_sat,exceptions,4
reduce_slice_sat,hold_slack_ns,0.005563
reduce_slice_sat,period_ns,1
reduce_slice_sat,power_mw,40.5522
reduce_slice_sat,setup_slack_ns,0.013323
reduce_slice_sat,synth_cells,17911
reduce_slice_sat,timed_endpoints,20388
reduce_slice_sat,wire_length_um,160742
reduce_slice_sat_fast,bench_dense_elements_per_cycle,15.59
reduce_slice_sat_fast,bench_steady_end_ns,2851
reduce_slice_sat_fast,bench_steady_start_ns,699
reduce_slice_sat_fast,cell_area_um2,3305.1
reduce_slice_sat_fast,core_area_um2,10981.1
reduce_slice_sat_fast,die_area_um2,11217.6
reduce_slice_sat_fast,eco_cells,160
reduce_slice_sat_fast,excepted_endpoints,0
reduce_slice_sat_fast,exceptions,4
reduce_slice_sat_fast,hold_slack_ns,0.007612
reduce_slice_sat_fast,period_ns,0.909
reduce_slice_sat_fast,power_mw,41.1525
reduce_slice_sat_fast,setup_slack_ns,0.023913
reduce_slice_sat_fast,synth_cells,18032
reduce_slice_sat_fast,timed_endpoints,20388
reduce_slice_sat_fast,wire_length_um,155172
reduce_top,bench_dense_elements_per_cycle,15.59
reduce_top,bench_steady_end_ns,3123
reduce_top,bench_steady_start_ns,759
reduce_top,cell_area_um2,3789.72
reduce_top,core_area_um2,75161.1
reduce_top,die_area_um2,77696.8
reduce_top,excepted_endpoints,372
reduce_top,exceptions,16
reduce_top,hold_slack_ns,0.006736
reduce_top,max_delays_ns,1
reduce_top,period_ns,1
reduce_top,power_mw,190.86
reduce_top,setup_slack_ns,0.018597
reduce_top,synth_cells,13385
reduce_top,timed_endpoints,29805
reduce_top,wire_length_um,371442
reduce_top_fast,bench_dense_elements_per_cycle,15.59
reduce_top_fast,bench_steady_end_ns,2851
reduce_top_fast,bench_steady_start_ns,699
reduce_top_fast,cell_area_um2,3810.85
reduce_top_fast,core_area_um2,75161.1
reduce_top_fast,die_area_um2,77696.8
reduce_top_fast,excepted_endpoints,372
reduce_top_fast,exceptions,16
reduce_top_fast,hold_slack_ns,0.01125
reduce_top_fast,max_delays_ns,1.909
reduce_top_fast,period_ns,0.909
reduce_top_fast,power_mw,194.461
reduce_top_fast,setup_slack_ns,0.01217
reduce_top_fast,synth_cells,13527
reduce_top_fast,timed_endpoints,29869
reduce_top_fast,wire_length_um,396665
reduce_top_sat,bench_dense_elements_per_cycle,15.59
reduce_top_sat,bench_steady_end_ns,3123
reduce_top_sat,bench_steady_start_ns,759
reduce_top_sat,cell_area_um2,3789.72
reduce_top_sat,core_area_um2,75161.1
reduce_top_sat,die_area_um2,77696.8
reduce_top_sat,excepted_endpoints,372
reduce_top_sat,exceptions,16
reduce_top_sat,hold_slack_ns,0.006736
reduce_top_sat,max_delays_ns,1
reduce_top_sat,period_ns,1
reduce_top_sat,power_mw,190.905
reduce_top_sat,setup_slack_ns,0.018595
reduce_top_sat,synth_cells,13385
reduce_top_sat,timed_endpoints,29805
reduce_top_sat,wire_length_um,371442
reduce_top_sat_fast,bench_dense_elements_per_cycle,15.59
reduce_top_sat_fast,bench_steady_end_ns,2851
reduce_top_sat_fast,bench_steady_start_ns,699
reduce_top_sat_fast,cell_area_um2,3810.85
reduce_top_sat_fast,core_area_um2,75161.1
reduce_top_sat_fast,die_area_um2,77696.8
reduce_top_sat_fast,excepted_endpoints,372
reduce_top_sat_fast,exceptions,16
reduce_top_sat_fast,hold_slack_ns,0.01125
reduce_top_sat_fast,max_delays_ns,1.909
reduce_top_sat_fast,period_ns,0.909
reduce_top_sat_fast,power_mw,194.509
reduce_top_sat_fast,setup_slack_ns,0.012319
reduce_top_sat_fast,synth_cells,13527
reduce_top_sat_fast,timed_endpoints,29869
reduce_top_sat_fast,wire_length_um,396665
