name,figure,value
cpt,bench_cycles,173618
cpt,bench_fast_fragments,4
cpt,bench_fast_overruns,0
cpt,bench_fast_samples_per_cycle,0.6274
cpt,bench_first_grade_end_ns,53800.4
cpt,bench_lanes,35
cpt,bench_result_latency_cycles,2625
cpt,bench_stream_latency_cycles,6
cpt,bench_sustained_fragments,5
cpt,bench_sustained_overruns,0
cpt,bench_sustained_samples_per_cycle,0.6808
cpt,cell_area_um2,7971.92
cpt,core_area_um2,16170.7
cpt,die_area_um2,17297.9
cpt,excepted_endpoints,2040
cpt,exceptions,18
cpt,hold_slack_ns,0.010649
cpt,max_delays_ns,18.03
cpt,period_ns,0.89
cpt,power_mw,19.3548
cpt,power_outside_srams_mw,6.91694
cpt,result_latency_at_40_lanes_cycles,2310.88
cpt,setup_slack_ns,0.099283
cpt,stream_latency_spread_cycles,0
cpt,synth_cells,42699
cpt,timed_endpoints,40129
cpt,wire_length_um,264604
cpt_eco1,bench_cycles,60450
cpt_eco1,bench_lanes,35
cpt_eco1,bench_result_latency_cycles,2625
cpt_eco1,bench_stream_latency_cycles,6
cpt_eco1,bench_sustained_fragments,5
cpt_eco1,bench_sustained_overruns,0
cpt_eco1,bench_sustained_samples_per_cycle,0.6808
cpt_eco1,cell_area_um2,8013.47
cpt_eco1,core_area_um2,16170.7
cpt_eco1,die_area_um2,17297.9
cpt_eco1,excepted_endpoints,2008
cpt_eco1,exceptions,18
cpt_eco1,hold_slack_ns,0.009602
cpt_eco1,max_delays_ns,18.03
cpt_eco1,period_ns,0.89
cpt_eco1,power_mw,49.698
cpt_eco1,result_latency_at_40_lanes_cycles,2310.88
cpt_eco1,setup_slack_ns,0.025621
cpt_eco1,stream_latency_spread_cycles,0
cpt_eco1,synth_cells,42501
cpt_eco1,timed_endpoints,39823
cpt_eco1,wire_length_um,274616
cpt_eco2,bench_cycles,60450
cpt_eco2,bench_lanes,35
cpt_eco2,bench_result_latency_cycles,2625
cpt_eco2,bench_stream_latency_cycles,6
cpt_eco2,bench_sustained_fragments,5
cpt_eco2,bench_sustained_overruns,0
cpt_eco2,bench_sustained_samples_per_cycle,0.6808
cpt_eco2,cell_area_um2,7954.21
cpt_eco2,core_area_um2,16170.7
cpt_eco2,die_area_um2,17297.9
cpt_eco2,excepted_endpoints,2036
cpt_eco2,exceptions,18
cpt_eco2,hold_slack_ns,0.010115
cpt_eco2,max_delays_ns,18.03
cpt_eco2,period_ns,0.89
cpt_eco2,power_mw,19.3499
cpt_eco2,power_outside_srams_mw,6.91314
cpt_eco2,result_latency_at_40_lanes_cycles,2310.88
cpt_eco2,setup_slack_ns,0.017215
cpt_eco2,stream_latency_spread_cycles,0
cpt_eco2,synth_cells,41557
cpt_eco2,timed_endpoints,40053
cpt_eco2,wire_length_um,275046
cpt_fast,bench_cycles,173623
cpt_fast,bench_fast_fragments,4
cpt_fast,bench_fast_overruns,0
cpt_fast,bench_fast_samples_per_cycle,0.6274
cpt_fast,bench_first_grade_end_ns,90617.9
cpt_fast,bench_lanes,35
cpt_fast,bench_result_latency_cycles,2625
cpt_fast,bench_stream_latency_cycles,6
cpt_fast,bench_sustained_fragments,5
cpt_fast,bench_sustained_overruns,0
cpt_fast,bench_sustained_samples_per_cycle,0.6808
cpt_fast,cell_area_um2,7971.92
cpt_fast,core_area_um2,16170.7
cpt_fast,die_area_um2,17297.9
cpt_fast,excepted_endpoints,2040
cpt_fast,exceptions,18
cpt_fast,hold_slack_ns,0.010649
cpt_fast,max_delays_ns,17.852
cpt_fast,period_ns,0.801
cpt_fast,power_mw,19.8353
cpt_fast,power_outside_srams_mw,7.33971
cpt_fast,result_latency_at_40_lanes_cycles,2310.88
cpt_fast,setup_slack_ns,0.010283
cpt_fast,stream_latency_spread_cycles,0
cpt_fast,synth_cells,42699
cpt_fast,timed_endpoints,40129
cpt_fast,wire_length_um,264604
