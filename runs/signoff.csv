name,figure,value
cpt,bench_cycles,65200
cpt,bench_lanes,35
cpt,bench_result_latency_cycles,2625
cpt,bench_stream_latency_cycles,6
cpt,cell_area_um2,8111.83
cpt,core_area_um2,16179.4
cpt,die_area_um2,17307.3
cpt,excepted_endpoints,2008
cpt,exceptions,18
cpt,hold_slack_ns,0.009173
cpt,max_delays_ns,18.03
cpt,period_ns,0.89
cpt,power_mw,49.5085
cpt,result_latency_at_40_lanes_cycles,2310.88
cpt,setup_slack_ns,0.033346
cpt,stream_latency_spread_cycles,0
cpt,synth_cells,42275
cpt,timed_endpoints,39723
cpt,wire_length_um,275482
