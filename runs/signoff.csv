name,figure,value
dck,bench_chirp_cycles,512
dck,cell_area_um2,2333.27
dck,core_area_um2,7744.9
dck,die_area_um2,8030.66
dck,excepted_endpoints,0
dck,exceptions,1
dck,hold_slack_ns,0.011504
dck,period_ns,0.888889
dck,power_mw,22.1082
dck,setup_slack_ns,0.032194
dck,synth_cells,12975
dck,timed_endpoints,16590
dck,wire_length_um,86118.7
dck-r2,bench_chirp_cycles,512
dck-r2,cell_area_um2,2333.27
dck-r2,core_area_um2,7744.9
dck-r2,die_area_um2,8030.66
dck-r2,excepted_endpoints,0
dck-r2,exceptions,1
dck-r2,hold_slack_ns,0.011504
dck-r2,period_ns,0.888889
dck-r2,power_mw,20.2311
dck-r2,setup_slack_ns,0.032194
dck-r2,synth_cells,12975
dck-r2,timed_endpoints,16590
dck-r2,wire_length_um,86118.7
dck-r3,bench_chirp_cycles,512
dck-r3,cell_area_um2,2351.56
dck-r3,core_area_um2,7744.9
dck-r3,die_area_um2,8030.66
dck-r3,excepted_endpoints,0
dck-r3,exceptions,1
dck-r3,hold_slack_ns,0.015913
dck-r3,period_ns,0.888889
dck-r3,power_mw,15.9078
dck-r3,setup_slack_ns,0.031338
dck-r3,synth_cells,13058
dck-r3,timed_endpoints,16596
dck-r3,wire_length_um,86821.2
dck-r4,bench_chirp_cycles,512
dck-r4,cell_area_um2,2373.38
dck-r4,core_area_um2,7744.9
dck-r4,die_area_um2,8030.66
dck-r4,excepted_endpoints,0
dck-r4,exceptions,1
dck-r4,hold_slack_ns,0.016032
dck-r4,period_ns,0.888889
dck-r4,power_mw,16.3637
dck-r4,setup_slack_ns,0.027163
dck-r4,synth_cells,13147
dck-r4,timed_endpoints,16614
dck-r4,wire_length_um,87964.7
lsc,bench_chirp_cycles,512
lsc,cell_area_um2,2048.37
lsc,core_area_um2,53225
lsc,die_area_um2,54885.6
lsc,excepted_endpoints,2938
lsc,exceptions,8
lsc,hold_slack_ns,0.007628
lsc,max_delays_ns,12.6667
lsc,period_ns,0.888889
lsc,power_mw,206.839
lsc,setup_slack_ns,0.015682
lsc,synth_cells,5518
lsc,timed_endpoints,18036
lsc,wire_length_um,317841
lsc-r1,bench_chirp_cycles,512
lsc-r1,cell_area_um2,2072.37
lsc-r1,core_area_um2,53225
lsc-r1,die_area_um2,54885.6
lsc-r1,excepted_endpoints,2966
lsc-r1,exceptions,8
lsc-r1,hold_slack_ns,0.001534
lsc-r1,max_delays_ns,12.6667
lsc-r1,period_ns,0.888889
lsc-r1,power_mw,206.271
lsc-r1,setup_slack_ns,0.003256
lsc-r1,synth_cells,5634
lsc-r1,timed_endpoints,18150
lsc-r1,wire_length_um,330531
lsc-r2,bench_chirp_cycles,512
lsc-r2,cell_area_um2,2072.37
lsc-r2,core_area_um2,53225
lsc-r2,die_area_um2,54885.6
lsc-r2,excepted_endpoints,2970
lsc-r2,exceptions,8
lsc-r2,hold_slack_ns,0.002784
lsc-r2,max_delays_ns,12.6667
lsc-r2,period_ns,0.888889
lsc-r2,power_mw,195.949
lsc-r2,setup_slack_ns,0.002642
lsc-r2,synth_cells,5616
lsc-r2,timed_endpoints,18152
lsc-r2,wire_length_um,330584
lsc-r3,bench_chirp_cycles,512
lsc-r3,cell_area_um2,2096.31
lsc-r3,core_area_um2,53225
lsc-r3,die_area_um2,54885.6
lsc-r3,excepted_endpoints,2966
lsc-r3,exceptions,8
lsc-r3,hold_slack_ns,0.013538
lsc-r3,max_delays_ns,12.6667
lsc-r3,period_ns,0.888889
lsc-r3,power_mw,112.045
lsc-r3,setup_slack_ns,0.001985
lsc-r3,synth_cells,5630
lsc-r3,timed_endpoints,18150
lsc-r3,wire_length_um,314592
lsc-r3-trial,bench_chirp_cycles,512
lsc-r3-trial,cell_area_um2,2096.31
lsc-r3-trial,core_area_um2,53225
lsc-r3-trial,die_area_um2,54885.6
lsc-r3-trial,excepted_endpoints,2966
lsc-r3-trial,exceptions,8
lsc-r3-trial,hold_slack_ns,0.013538
lsc-r3-trial,max_delays_ns,12.6667
lsc-r3-trial,period_ns,0.888889
lsc-r3-trial,power_mw,112.045
lsc-r3-trial,setup_slack_ns,0.001985
lsc-r3-trial,synth_cells,5651
lsc-r3-trial,timed_endpoints,18150
lsc-r3-trial,wire_length_um,314599
lsc-r4,bench_chirp_cycles,512
lsc-r4,cell_area_um2,2109.84
lsc-r4,core_area_um2,53225
lsc-r4,die_area_um2,54885.6
lsc-r4,excepted_endpoints,3030
lsc-r4,exceptions,8
lsc-r4,hold_slack_ns,0.013643
lsc-r4,max_delays_ns,12.6667
lsc-r4,period_ns,0.888889
lsc-r4,power_mw,107.831
lsc-r4,setup_slack_ns,0.002249
lsc-r4,synth_cells,5705
lsc-r4,timed_endpoints,18246
lsc-r4,wire_length_um,305906
rck,bench_chirp_cycles,512
rck,cell_area_um2,2977.57
rck,core_area_um2,8211.46
rck,die_area_um2,8503.06
rck,excepted_endpoints,0
rck,exceptions,1
rck,hold_slack_ns,0.014044
rck,period_ns,0.888889
rck,power_mw,44.8364
rck,setup_slack_ns,0.017243
rck,synth_cells,15702
rck,timed_endpoints,21426
rck,wire_length_um,186066
rck-r1,bench_chirp_cycles,512
rck-r1,cell_area_um2,2979.89
rck-r1,core_area_um2,8211.46
rck-r1,die_area_um2,8503.06
rck-r1,excepted_endpoints,0
rck-r1,exceptions,1
rck-r1,hold_slack_ns,0.014044
rck-r1,period_ns,0.888889
rck-r1,power_mw,44.6811
rck-r1,setup_slack_ns,0.016815
rck-r1,synth_cells,15766
rck-r1,timed_endpoints,21426
rck-r1,wire_length_um,186268
rck-r2,bench_chirp_cycles,512
rck-r2,cell_area_um2,2979.89
rck-r2,core_area_um2,8211.46
rck-r2,die_area_um2,8503.06
rck-r2,excepted_endpoints,0
rck-r2,exceptions,1
rck-r2,hold_slack_ns,0.014044
rck-r2,period_ns,0.888889
rck-r2,power_mw,42.6411
rck-r2,setup_slack_ns,0.016815
rck-r2,synth_cells,15766
rck-r2,timed_endpoints,21426
rck-r2,wire_length_um,186268
rck-r3,bench_chirp_cycles,512
rck-r3,cell_area_um2,2992.02
rck-r3,core_area_um2,8211.46
rck-r3,die_area_um2,8503.06
rck-r3,excepted_endpoints,0
rck-r3,exceptions,1
rck-r3,hold_slack_ns,0.015537
rck-r3,period_ns,0.888889
rck-r3,power_mw,22.9588
rck-r3,setup_slack_ns,0.030196
rck-r3,synth_cells,15866
rck-r3,timed_endpoints,21450
rck-r3,wire_length_um,174443
rck-r4,bench_chirp_cycles,512
rck-r4,cell_area_um2,2977.4
rck-r4,core_area_um2,8211.46
rck-r4,die_area_um2,8503.06
rck-r4,excepted_endpoints,0
rck-r4,exceptions,1
rck-r4,hold_slack_ns,0.015951
rck-r4,period_ns,0.888889
rck-r4,power_mw,21.7798
rck-r4,setup_slack_ns,0.029764
rck-r4,synth_cells,15789
rck-r4,timed_endpoints,21450
rck-r4,wire_length_um,177985
