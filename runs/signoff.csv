name,figure,value
caracara_duc,bench_dac_samples_per_cycle,1
caracara_duc,bench_release_latency_cycles,39
caracara_duc,bench_workload_from_ns,26751
caracara_duc,bench_workload_to_ns,89251
caracara_duc,cell_area_um2,244287
caracara_duc,core_area_um2,1.04538e+07
caracara_duc,die_area_um2,1.05044e+07
caracara_duc,excepted_endpoints,5034
caracara_duc,exceptions,16
caracara_duc,hold_slack_ns,0.098243
caracara_duc,max_delays_ns,8
caracara_duc,period_ns,8.138
caracara_duc,power_mw,241.365
caracara_duc,setup_slack_ns,0.338908
caracara_duc,synth_cells,7704
caracara_duc,timed_endpoints,11198
caracara_duc,wire_length_um,1.43078e+06
duc_antenna,bench_dac_samples_per_cycle,1
duc_antenna,bench_release_latency_cycles,39
duc_antenna,bench_workload_from_ns,26751
duc_antenna,bench_workload_to_ns,89251
duc_antenna,cell_area_um2,539113
duc_antenna,core_area_um2,1.21297e+06
duc_antenna,die_area_um2,1.2323e+06
duc_antenna,excepted_endpoints,664
duc_antenna,exceptions,6
duc_antenna,hold_slack_ns,0.137463
duc_antenna,max_delays_ns,8
duc_antenna,period_ns,8.138
duc_antenna,power_mw,53.9016
duc_antenna,setup_slack_ns,1.47793
duc_antenna,synth_cells,36541
duc_antenna,timed_endpoints,19152
duc_antenna,wire_length_um,1.75974e+06
