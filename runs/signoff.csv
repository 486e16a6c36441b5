name,figure,value
rmh_port_pair,bench_idle_end_ns,27752
rmh_port_pair,bench_idle_start_ns,2342
rmh_port_pair,bench_tx_cycles_per_packet,20
rmh_port_pair,bench_wake_transit_cycles,12
rmh_port_pair,cell_area_um2,300307
rmh_port_pair,core_area_um2,485425
rmh_port_pair,die_area_um2,1.1332e+06
rmh_port_pair,excepted_endpoints,0
rmh_port_pair,exceptions,2
rmh_port_pair,hold_slack_ns,0.039206
rmh_port_pair,period_ns,8.47
rmh_port_pair,power_mw,31.5396
rmh_port_pair,setup_slack_ns,0.64858
rmh_port_pair,synth_cells,12308
rmh_port_pair,timed_endpoints,12916
rmh_port_pair,wire_length_um,830111
rmh_port_pair_1_1,bench_idle_end_ns,27752
rmh_port_pair_1_1,bench_idle_start_ns,2342
rmh_port_pair_1_1,bench_tx_cycles_per_packet,20
rmh_port_pair_1_1,bench_wake_transit_cycles,12
rmh_port_pair_1_1,cell_area_um2,347084
rmh_port_pair_1_1,core_area_um2,485425
rmh_port_pair_1_1,die_area_um2,1.1332e+06
rmh_port_pair_1_1,excepted_endpoints,0
rmh_port_pair_1_1,exceptions,2
rmh_port_pair_1_1,hold_slack_ns,0.10195
rmh_port_pair_1_1,period_ns,8.47
rmh_port_pair_1_1,power_mw,32.2472
rmh_port_pair_1_1,setup_slack_ns,0.411463
rmh_port_pair_1_1,synth_cells,10937
rmh_port_pair_1_1,timed_endpoints,12916
rmh_port_pair_1_1,wire_length_um,907185
rmh_port_pair_2_0,bench_idle_end_ns,27752
rmh_port_pair_2_0,bench_idle_start_ns,2342
rmh_port_pair_2_0,bench_tx_cycles_per_packet,20
rmh_port_pair_2_0,bench_wake_transit_cycles,12
rmh_port_pair_2_0,cell_area_um2,315499
rmh_port_pair_2_0,core_area_um2,1.15637e+06
rmh_port_pair_2_0,die_area_um2,1.17477e+06
rmh_port_pair_2_0,excepted_endpoints,0
rmh_port_pair_2_0,exceptions,2
rmh_port_pair_2_0,hold_slack_ns,0.026741
rmh_port_pair_2_0,period_ns,8.47
rmh_port_pair_2_0,power_mw,32.5266
rmh_port_pair_2_0,setup_slack_ns,0.498775
rmh_port_pair_2_0,synth_cells,10937
rmh_port_pair_2_0,timed_endpoints,12916
rmh_port_pair_2_0,wire_length_um,978901
rmh_port_pair_2_1,bench_idle_end_ns,25257.8
rmh_port_pair_2_1,bench_idle_start_ns,2187.8
rmh_port_pair_2_1,bench_tx_cycles_per_packet,20
rmh_port_pair_2_1,bench_wake_transit_cycles,12
rmh_port_pair_2_1,cell_area_um2,324077
rmh_port_pair_2_1,core_area_um2,1.15637e+06
rmh_port_pair_2_1,die_area_um2,1.17477e+06
rmh_port_pair_2_1,excepted_endpoints,0
rmh_port_pair_2_1,exceptions,2
rmh_port_pair_2_1,hold_slack_ns,0.093774
rmh_port_pair_2_1,period_ns,7.69
rmh_port_pair_2_1,power_mw,35.4276
rmh_port_pair_2_1,setup_slack_ns,0.452217
rmh_port_pair_2_1,synth_cells,10934
rmh_port_pair_2_1,timed_endpoints,12916
rmh_port_pair_2_1,wire_length_um,947746
rmh_port_pair_2_2,bench_idle_end_ns,25257.8
rmh_port_pair_2_2,bench_idle_start_ns,2187.8
rmh_port_pair_2_2,bench_tx_cycles_per_packet,20
rmh_port_pair_2_2,bench_wake_transit_cycles,12
rmh_port_pair_2_2,cell_area_um2,293980
rmh_port_pair_2_2,core_area_um2,1.15637e+06
rmh_port_pair_2_2,die_area_um2,1.17477e+06
rmh_port_pair_2_2,excepted_endpoints,0
rmh_port_pair_2_2,exceptions,2
rmh_port_pair_2_2,hold_slack_ns,0.05639
rmh_port_pair_2_2,period_ns,7.69
rmh_port_pair_2_2,power_mw,28.824
rmh_port_pair_2_2,setup_slack_ns,0.144687
rmh_port_pair_2_2,synth_cells,8388
rmh_port_pair_2_2,timed_endpoints,13472
rmh_port_pair_2_2,wire_length_um,862497
rmh_port_pair_3_0,bench_idle_end_ns,25257.8
rmh_port_pair_3_0,bench_idle_start_ns,2187.8
rmh_port_pair_3_0,bench_tx_cycles_per_packet,20
rmh_port_pair_3_0,bench_wake_transit_cycles,12
rmh_port_pair_3_0,cell_area_um2,293682
rmh_port_pair_3_0,core_area_um2,1.08848e+06
rmh_port_pair_3_0,die_area_um2,1.10634e+06
rmh_port_pair_3_0,excepted_endpoints,0
rmh_port_pair_3_0,exceptions,2
rmh_port_pair_3_0,hold_slack_ns,0.067886
rmh_port_pair_3_0,period_ns,7.69
rmh_port_pair_3_0,power_mw,28.6845
rmh_port_pair_3_0,setup_slack_ns,0.316228
rmh_port_pair_3_0,synth_cells,8388
rmh_port_pair_3_0,timed_endpoints,13472
rmh_port_pair_3_0,wire_length_um,883412
rmh_port_pair_eco,bench_idle_end_ns,27752
rmh_port_pair_eco,bench_idle_start_ns,2342
rmh_port_pair_eco,bench_tx_cycles_per_packet,20
rmh_port_pair_eco,bench_wake_transit_cycles,12
rmh_port_pair_eco,cell_area_um2,343020
rmh_port_pair_eco,core_area_um2,485425
rmh_port_pair_eco,die_area_um2,1.1332e+06
rmh_port_pair_eco,excepted_endpoints,0
rmh_port_pair_eco,exceptions,2
rmh_port_pair_eco,hold_slack_ns,0.101852
rmh_port_pair_eco,period_ns,8.47
rmh_port_pair_eco,power_mw,32.2197
rmh_port_pair_eco,setup_slack_ns,0.444709
rmh_port_pair_eco,synth_cells,12308
rmh_port_pair_eco,timed_endpoints,12916
rmh_port_pair_eco,wire_length_um,903042
rmh_top,bench_idle_end_ns,27752
rmh_top,bench_idle_start_ns,2342
rmh_top,bench_tx_cycles_per_packet,20
rmh_top,bench_wake_transit_cycles,12
rmh_top,cell_area_um2,239448
rmh_top,core_area_um2,5.92857e+06
rmh_top,die_area_um2,5.92857e+06
rmh_top,excepted_endpoints,5558
rmh_top,exceptions,16
rmh_top,hold_slack_ns,0.069099
rmh_top,max_delays_ns,8.47
rmh_top,period_ns,8.47
rmh_top,power_mw,133.283
rmh_top,setup_slack_ns,1.06518
rmh_top,synth_cells,8979
rmh_top,timed_endpoints,14053
rmh_top,wire_length_um,1.00509e+06
rmh_top_1_1,bench_idle_end_ns,27752
rmh_top_1_1,bench_idle_start_ns,2342
rmh_top_1_1,bench_tx_cycles_per_packet,20
rmh_top_1_1,bench_wake_transit_cycles,12
rmh_top_1_1,cell_area_um2,268678
rmh_top_1_1,core_area_um2,5.92857e+06
rmh_top_1_1,die_area_um2,5.92857e+06
rmh_top_1_1,excepted_endpoints,5558
rmh_top_1_1,exceptions,16
rmh_top_1_1,hold_slack_ns,0.057119
rmh_top_1_1,max_delays_ns,8.47
rmh_top_1_1,period_ns,8.47
rmh_top_1_1,power_mw,136.534
rmh_top_1_1,setup_slack_ns,0.319217
rmh_top_1_1,synth_cells,9656
rmh_top_1_1,timed_endpoints,14053
rmh_top_1_1,wire_length_um,1.08118e+06
rmh_top_1_2,bench_idle_end_ns,27752
rmh_top_1_2,bench_idle_start_ns,2342
rmh_top_1_2,bench_tx_cycles_per_packet,20
rmh_top_1_2,bench_wake_transit_cycles,12
rmh_top_1_2,cell_area_um2,268678
rmh_top_1_2,core_area_um2,5.92857e+06
rmh_top_1_2,die_area_um2,5.92857e+06
rmh_top_1_2,excepted_endpoints,5558
rmh_top_1_2,exceptions,16
rmh_top_1_2,hold_slack_ns,0.057014
rmh_top_1_2,max_delays_ns,8.47
rmh_top_1_2,period_ns,8.47
rmh_top_1_2,power_mw,136.535
rmh_top_1_2,setup_slack_ns,0.319094
rmh_top_1_2,synth_cells,9621
rmh_top_1_2,timed_endpoints,14053
rmh_top_1_2,wire_length_um,1.08204e+06
rmh_top_2_0,bench_idle_end_ns,27752
rmh_top_2_0,bench_idle_start_ns,2342
rmh_top_2_0,bench_tx_cycles_per_packet,20
rmh_top_2_0,bench_wake_transit_cycles,12
rmh_top_2_0,cell_area_um2,259760
rmh_top_2_0,core_area_um2,5.20572e+06
rmh_top_2_0,die_area_um2,5.20572e+06
rmh_top_2_0,excepted_endpoints,5558
rmh_top_2_0,exceptions,16
rmh_top_2_0,hold_slack_ns,0.097592
rmh_top_2_0,max_delays_ns,8.47
rmh_top_2_0,period_ns,8.47
rmh_top_2_0,power_mw,137.428
rmh_top_2_0,setup_slack_ns,0.624273
rmh_top_2_0,synth_cells,9689
rmh_top_2_0,timed_endpoints,14053
rmh_top_2_0,wire_length_um,990597
rmh_top_2_1,bench_idle_end_ns,25257.8
rmh_top_2_1,bench_idle_start_ns,2187.8
rmh_top_2_1,bench_tx_cycles_per_packet,20
rmh_top_2_1,bench_wake_transit_cycles,12
rmh_top_2_1,cell_area_um2,268205
rmh_top_2_1,core_area_um2,5.20572e+06
rmh_top_2_1,die_area_um2,5.20572e+06
rmh_top_2_1,excepted_endpoints,5558
rmh_top_2_1,exceptions,16
rmh_top_2_1,hold_slack_ns,0.106185
rmh_top_2_1,max_delays_ns,7.69
rmh_top_2_1,period_ns,7.69
rmh_top_2_1,power_mw,149.819
rmh_top_2_1,setup_slack_ns,0.493799
rmh_top_2_1,synth_cells,9678
rmh_top_2_1,timed_endpoints,14053
rmh_top_2_1,wire_length_um,963316
rmh_top_2_2,bench_idle_end_ns,25257.8
rmh_top_2_2,bench_idle_start_ns,2187.8
rmh_top_2_2,bench_tx_cycles_per_packet,20
rmh_top_2_2,bench_wake_transit_cycles,12
rmh_top_2_2,cell_area_um2,265233
rmh_top_2_2,core_area_um2,5.20572e+06
rmh_top_2_2,die_area_um2,5.20572e+06
rmh_top_2_2,excepted_endpoints,5558
rmh_top_2_2,exceptions,16
rmh_top_2_2,hold_slack_ns,0.097883
rmh_top_2_2,max_delays_ns,7.69
rmh_top_2_2,period_ns,7.69
rmh_top_2_2,power_mw,123.346
rmh_top_2_2,setup_slack_ns,0.5199
rmh_top_2_2,synth_cells,9611
rmh_top_2_2,timed_endpoints,14059
rmh_top_2_2,wire_length_um,957418
rmh_top_3_0,bench_idle_end_ns,25257.8
rmh_top_3_0,bench_idle_start_ns,2187.8
rmh_top_3_0,bench_tx_cycles_per_packet,20
rmh_top_3_0,bench_wake_transit_cycles,12
rmh_top_3_0,cell_area_um2,265695
rmh_top_3_0,core_area_um2,4.92791e+06
rmh_top_3_0,die_area_um2,4.92791e+06
rmh_top_3_0,excepted_endpoints,5558
rmh_top_3_0,exceptions,16
rmh_top_3_0,hold_slack_ns,0.082505
rmh_top_3_0,max_delays_ns,7.69
rmh_top_3_0,period_ns,7.69
rmh_top_3_0,power_mw,121.976
rmh_top_3_0,setup_slack_ns,0.446314
rmh_top_3_0,synth_cells,9345
rmh_top_3_0,timed_endpoints,14125
rmh_top_3_0,wire_length_um,964756
rmh_top_eco,bench_idle_end_ns,27752
rmh_top_eco,bench_idle_start_ns,2342
rmh_top_eco,bench_tx_cycles_per_packet,20
rmh_top_eco,bench_wake_transit_cycles,12
rmh_top_eco,cell_area_um2,263505
rmh_top_eco,core_area_um2,5.92857e+06
rmh_top_eco,die_area_um2,5.92857e+06
rmh_top_eco,excepted_endpoints,5558
rmh_top_eco,exceptions,16
rmh_top_eco,hold_slack_ns,0.05763
rmh_top_eco,max_delays_ns,8.47
rmh_top_eco,period_ns,8.47
rmh_top_eco,power_mw,136.42
rmh_top_eco,setup_slack_ns,0.656641
rmh_top_eco,synth_cells,8979
rmh_top_eco,timed_endpoints,14053
rmh_top_eco,wire_length_um,1.0437e+06
