name,figure,value
orkney_aj,bench_cycles,54389
orkney_aj,bench_group_delay_samples,302.31
orkney_aj,bench_output_msps,10.231
orkney_aj,cell_area_um2,545233
orkney_aj,core_area_um2,3.26594e+06
orkney_aj,die_area_um2,3.57976e+06
orkney_aj,excepted_endpoints,4686
orkney_aj,exceptions,31
orkney_aj,hold_slack_ns,0.077716
orkney_aj,max_delays_ns,18.327
orkney_aj,period_ns,12.218
orkney_aj,power_mw,118.081
orkney_aj,setup_slack_ns,1.34608
orkney_aj,synth_cells,35266
orkney_aj,timed_endpoints,46354
orkney_aj,wire_length_um,2.25952e+06
orkney_aj_1_1,bench_cycles,54394
orkney_aj_1_1,bench_group_delay_samples,302.31
orkney_aj_1_1,bench_output_msps,10.2308
orkney_aj_1_1,cell_area_um2,443198
orkney_aj_1_1,core_area_um2,2.73952e+06
orkney_aj_1_1,die_area_um2,2.9565e+06
orkney_aj_1_1,excepted_endpoints,4410
orkney_aj_1_1,exceptions,31
orkney_aj_1_1,hold_slack_ns,-0.147205
orkney_aj_1_1,max_delays_ns,18.327
orkney_aj_1_1,period_ns,12.218
orkney_aj_1_1,power_mw,122.589
orkney_aj_1_1,setup_slack_ns,-4.05262
orkney_aj_1_1,synth_cells,30313
orkney_aj_1_1,timed_endpoints,38238
orkney_aj_1_1,wire_length_um,1.75162e+06
