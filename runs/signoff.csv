name,figure,value
ccp_channel,bench_loop_cycles,8
ccp_channel,bench_window_cycles,192
ccp_channel,cell_area_um2,538859
ccp_channel,core_area_um2,1.66489e+06
ccp_channel,die_area_um2,1.68781e+06
ccp_channel,excepted_endpoints,516
ccp_channel,exceptions,12
ccp_channel,hold_slack_ns,0.05396
ccp_channel,max_delays_ns,7.5
ccp_channel,period_ns,7.519
ccp_channel,power_mw,35.6549
ccp_channel,setup_slack_ns,0.055293
ccp_channel,synth_cells,24130
ccp_channel,timed_endpoints,16786
ccp_channel,wire_length_um,2.18991e+06
ccp_top,bench_cycles,4706
ccp_top,bench_link_words_per_cycle,1
ccp_top,cell_area_um2,197931
ccp_top,core_area_um2,1.07757e+07
ccp_top,die_area_um2,1.09488e+07
ccp_top,excepted_endpoints,162
ccp_top,exceptions,14
ccp_top,hold_slack_ns,0.03803
ccp_top,max_delays_ns,7.5
ccp_top,period_ns,7.519
ccp_top,power_mw,151.043
ccp_top,setup_slack_ns,0.101205
ccp_top,synth_cells,5259
ccp_top,timed_endpoints,7192
ccp_top,wire_length_um,1.84117e+06
