name,figure,value
ccp_channel,bench_loop_cycles,8
ccp_channel,bench_window_cycles,192
ccp_channel,cell_area_um2,515794
ccp_channel,core_area_um2,1.66489e+06
ccp_channel,die_area_um2,1.68781e+06
ccp_channel,excepted_endpoints,516
ccp_channel,exceptions,12
ccp_channel,hold_slack_ns,0.035893
ccp_channel,max_delays_ns,7.5
ccp_channel,period_ns,7.519
ccp_channel,power_mw,34.4788
ccp_channel,setup_slack_ns,-0.604924
ccp_channel,synth_cells,23681
ccp_channel,timed_endpoints,16749
ccp_channel,wire_length_um,2.11567e+06
