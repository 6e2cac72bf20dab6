name,figure,value
caracara_duc,bench_dac_samples_per_cycle,1
caracara_duc,bench_release_latency_cycles,39
caracara_duc,bench_workload_from_ns,26751
caracara_duc,bench_workload_to_ns,89251
caracara_duc,cell_area_um2,234450
caracara_duc,core_area_um2,1.04538e+07
caracara_duc,die_area_um2,1.05044e+07
caracara_duc,excepted_endpoints,5116
caracara_duc,exceptions,16
caracara_duc,hold_slack_ns,0.085848
caracara_duc,max_delays_ns,8
caracara_duc,period_ns,8.138
caracara_duc,power_mw,171.797
caracara_duc,setup_slack_ns,0.456603
caracara_duc,synth_cells,7766
caracara_duc,timed_endpoints,11422
caracara_duc,wire_length_um,1.48197e+06
caracara_duc_eco,bench_dac_samples_per_cycle,1
caracara_duc_eco,bench_release_latency_cycles,39
caracara_duc_eco,bench_workload_from_ns,26751
caracara_duc_eco,bench_workload_to_ns,89251
caracara_duc_eco,cell_area_um2,244287
caracara_duc_eco,core_area_um2,1.04538e+07
caracara_duc_eco,die_area_um2,1.05044e+07
caracara_duc_eco,excepted_endpoints,5034
caracara_duc_eco,exceptions,16
caracara_duc_eco,hold_slack_ns,0.098243
caracara_duc_eco,max_delays_ns,8
caracara_duc_eco,period_ns,8.138
caracara_duc_eco,power_mw,242.122
caracara_duc_eco,setup_slack_ns,0.338908
caracara_duc_eco,synth_cells,7704
caracara_duc_eco,timed_endpoints,11198
caracara_duc_eco,wire_length_um,1.43078e+06
duc_antenna,bench_dac_samples_per_cycle,1
duc_antenna,bench_release_latency_cycles,39
duc_antenna,bench_workload_from_ns,26751
duc_antenna,bench_workload_to_ns,89251
duc_antenna,cell_area_um2,480469
duc_antenna,core_area_um2,1.21297e+06
duc_antenna,die_area_um2,1.2323e+06
duc_antenna,excepted_endpoints,672
duc_antenna,exceptions,6
duc_antenna,hold_slack_ns,0.130581
duc_antenna,max_delays_ns,8
duc_antenna,period_ns,8.138
duc_antenna,power_mw,38.2618
duc_antenna,setup_slack_ns,0.49817
duc_antenna,synth_cells,36353
duc_antenna,timed_endpoints,19212
duc_antenna,wire_length_um,1.26359e+06
duc_antenna_eco,bench_dac_samples_per_cycle,1
duc_antenna_eco,bench_release_latency_cycles,39
duc_antenna_eco,bench_workload_from_ns,26751
duc_antenna_eco,bench_workload_to_ns,89251
duc_antenna_eco,cell_area_um2,540599
duc_antenna_eco,core_area_um2,1.21297e+06
duc_antenna_eco,die_area_um2,1.2323e+06
duc_antenna_eco,excepted_endpoints,672
duc_antenna_eco,exceptions,6
duc_antenna_eco,hold_slack_ns,0.126684
duc_antenna_eco,max_delays_ns,8
duc_antenna_eco,period_ns,8.138
duc_antenna_eco,power_mw,54.0909
duc_antenna_eco,setup_slack_ns,1.3276
duc_antenna_eco,synth_cells,36353
duc_antenna_eco,timed_endpoints,19192
duc_antenna_eco,wire_length_um,1.77801e+06
