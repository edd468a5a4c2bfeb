register,loads_before,registers_after,largest_fanout_after,slack_before_ps,slack_after_ps
u_cdc.cfg_freq_gain[0]$_DFFE_PP_,16,2,8,97.6,120.5
u_cdc.cfg_freq_gain[2]$_DFFE_PP_,21,2,11,76.4,62.7
u_cdc.cfg_freq_shift[0]$_DFFE_PP_,16,2,8,150.0,172.9
u_cdc.cfg_peak_ratio[2]$_DFFE_PP_,17,2,9,77.7,70.6
u_cdc.cfg_phase_gain[1]$_DFFE_PP_,18,2,9,87.6,73.1
u_cdc.cfg_phase_gain[2]$_DFFE_PP_,21,2,11,73.5,71.7
u_code_sequencer.chip_last[0]$_DFF_P_,17,2,9,121.1,114.0
u_code_sequencer.transfer_copy[2]$_DFF_P_,17,2,9,399.4,459.0
u_cordic.y[6][26]$_DFF_P_,32,3,11,132.7,96.0
u_cordic.y[9][26]$_DFF_P_,51,4,13,78.3,48.9
u_correlator.g_group[0].word_copy[31]$_DFF_P_,16,2,8,69.0,93.0
u_correlator.g_group[0].word_copy[38]$_DFF_P_,16,2,8,75.6,107.6
u_correlator.g_group[0].word_copy[41]$_DFF_P_,16,2,8,82.5,115.8
u_correlator.g_group[0].word_copy[55]$_DFF_P_,16,2,8,73.4,121.2
u_correlator.g_group[0].word_copy[59]$_DFF_P_,16,2,8,108.6,151.6
u_correlator.g_group[0].word_copy[61]$_DFF_P_,16,2,8,99.6,154.7
u_correlator.g_group[1].word_copy[0]$_DFF_P_,16,2,8,43.4,64.6
u_correlator.g_group[1].word_copy[12]$_DFF_P_,16,2,8,87.7,135.8
u_correlator.g_group[1].word_copy[17]$_DFF_P_,16,2,8,89.0,118.6
u_correlator.g_group[1].word_copy[20]$_DFF_P_,16,2,8,64.2,91.4
u_correlator.g_group[1].word_copy[22]$_DFF_P_,16,2,8,90.7,116.5
u_correlator.g_group[1].word_copy[24]$_DFF_P_,16,2,8,61.6,88.9
u_correlator.g_group[1].word_copy[28]$_DFF_P_,16,2,8,122.9,181.1
u_correlator.g_group[1].word_copy[35]$_DFF_P_,16,2,8,70.3,123.3
u_correlator.g_group[1].word_copy[39]$_DFF_P_,16,2,8,66.3,95.6
u_correlator.g_group[1].word_copy[40]$_DFF_P_,16,2,8,59.9,92.0
u_correlator.g_group[1].word_copy[44]$_DFF_P_,16,2,8,101.0,148.5
u_correlator.g_group[1].word_copy[46]$_DFF_P_,16,2,8,72.7,102.2
u_correlator.g_group[1].word_copy[49]$_DFF_P_,16,2,8,84.8,114.3
u_correlator.g_group[1].word_copy[50]$_DFF_P_,16,2,8,80.7,107.9
u_correlator.g_group[1].word_copy[55]$_DFF_P_,16,2,8,70.2,97.8
u_correlator.g_group[1].word_copy[58]$_DFF_P_,16,2,8,97.2,124.4
u_correlator.g_group[2].word_copy[0]$_DFF_P_,16,2,8,87.6,105.8
u_correlator.g_group[2].word_copy[13]$_DFF_P_,16,2,8,80.8,111.6
u_correlator.g_group[2].word_copy[20]$_DFF_P_,16,2,8,95.1,129.7
u_correlator.g_group[2].word_copy[22]$_DFF_P_,16,2,8,94.1,129.8
u_correlator.g_group[2].word_copy[23]$_DFF_P_,16,2,8,69.8,94.0
u_correlator.g_group[2].word_copy[24]$_DFF_P_,16,2,8,81.4,89.2
u_correlator.g_group[2].word_copy[25]$_DFF_P_,16,2,8,86.5,111.9
u_correlator.g_group[2].word_copy[26]$_DFF_P_,16,2,8,91.7,121.3
u_correlator.g_group[2].word_copy[28]$_DFF_P_,16,2,8,141.0,165.7
u_correlator.g_group[2].word_copy[31]$_DFF_P_,16,2,8,83.5,98.7
u_correlator.g_group[2].word_copy[32]$_DFF_P_,16,2,8,96.4,118.4
u_correlator.g_group[2].word_copy[35]$_DFF_P_,16,2,8,86.3,113.5
u_correlator.g_group[2].word_copy[36]$_DFF_P_,16,2,8,78.4,107.0
u_correlator.g_group[2].word_copy[38]$_DFF_P_,16,2,8,79.0,114.8
u_correlator.g_group[2].word_copy[39]$_DFF_P_,16,2,8,68.5,95.4
u_correlator.g_group[2].word_copy[3]$_DFF_P_,16,2,8,100.0,129.5
u_correlator.g_group[2].word_copy[43]$_DFF_P_,16,2,8,102.2,125.6
u_correlator.g_group[2].word_copy[53]$_DFF_P_,16,2,8,91.1,124.3
u_correlator.g_group[2].word_copy[57]$_DFF_P_,17,2,9,105.5,111.0
u_correlator.g_group[2].word_copy[59]$_DFF_P_,16,2,8,109.9,146.1
u_correlator.g_group[2].word_copy[5]$_DFF_P_,16,2,8,72.6,103.7
u_correlator.g_group[2].word_copy[60]$_DFF_P_,16,2,8,141.5,165.1
u_correlator.g_group[2].word_copy[7]$_DFF_P_,16,2,8,61.7,93.4
u_correlator.g_group[2].word_copy[8]$_DFF_P_,17,2,9,72.2,77.3
u_correlator.g_group[3].word_copy[0]$_DFF_P_,16,2,8,85.3,105.2
u_correlator.g_group[3].word_copy[17]$_DFF_P_,16,2,8,64.3,99.1
u_correlator.g_group[3].word_copy[18]$_DFF_P_,16,2,8,99.0,122.4
u_correlator.g_group[3].word_copy[39]$_DFF_P_,16,2,8,60.3,104.8
u_correlator.g_group[3].word_copy[43]$_DFF_P_,16,2,8,98.6,143.5
u_correlator.g_group[3].word_copy[44]$_DFF_P_,16,2,8,109.8,159.6
u_correlator.g_group[3].word_copy[46]$_DFF_P_,16,2,8,46.4,90.7
u_correlator.g_group[3].word_copy[49]$_DFF_P_,16,2,8,64.9,100.2
u_correlator.g_group[3].word_copy[50]$_DFF_P_,18,2,9,138.5,137.2
u_correlator.g_group[3].word_copy[61]$_DFF_P_,16,2,8,97.5,155.5
u_correlator.g_lane[0].u_lane.even_negate$_DFF_P_,26,2,13,61.9,70.7
u_correlator.g_lane[10].u_lane.even_negate$_DFF_P_,16,2,8,58.7,74.9
u_correlator.g_lane[11].u_lane.odd_negate$_DFF_P_,43,3,15,70.7,98.6
u_correlator.g_lane[13].u_lane.odd_negate$_DFF_P_,43,3,15,67.2,98.0
u_correlator.g_lane[1].u_lane.even_enable$_DFF_P_,16,2,8,83.6,74.5
u_correlator.g_lane[20].u_lane.even_enable$_DFF_P_,20,2,10,66.6,51.6
u_correlator.g_lane[21].u_lane.odd_negate$_DFF_P_,26,2,13,65.8,40.3
u_correlator.g_lane[22].u_lane.even_enable$_DFF_P_,40,3,14,66.7,66.7
u_correlator.g_lane[22].u_lane.odd_enable$_DFF_P_,37,3,13,51.0,50.7
u_correlator.g_lane[22].u_lane.odd_negate$_DFF_P_,24,2,12,75.0,50.5
u_correlator.g_lane[23].u_lane.even_enable$_DFF_P_,45,3,15,52.5,93.3
u_correlator.g_lane[23].u_lane.odd_enable$_DFF_P_,41,3,14,88.8,121.4
u_correlator.g_lane[26].u_lane.even_negate$_DFF_P_,44,3,15,74.2,108.5
u_correlator.g_lane[29].u_lane.even_negate$_DFF_P_,24,2,12,62.7,52.2
u_correlator.g_lane[29].u_lane.odd_enable$_DFF_P_,30,2,15,78.0,115.6
u_correlator.g_lane[2].u_lane.odd_enable$_DFF_P_,40,3,14,65.7,119.9
u_correlator.g_lane[30].u_lane.odd_negate$_DFF_P_,42,3,14,74.2,72.3
u_correlator.g_lane[31].u_lane.even_enable$_DFF_P_,36,3,12,69.6,65.1
u_correlator.g_lane[31].u_lane.even_negate$_DFF_P_,22,2,11,51.2,28.0
u_correlator.g_lane[31].u_lane.odd_negate$_DFF_P_,44,3,15,61.5,99.7
u_correlator.g_lane[33].u_lane.odd_enable$_DFF_P_,34,3,12,100.7,90.3
u_correlator.g_lane[34].u_lane.even_enable$_DFF_P_,20,2,10,90.2,76.7
u_correlator.g_lane[34].u_lane.even_negate$_DFF_P_,43,3,15,52.2,87.5
u_correlator.g_lane[34].u_lane.odd_enable$_DFF_P_,35,3,12,98.7,89.4
u_correlator.g_lane[3].u_lane.odd_enable$_DFF_P_,24,2,12,48.9,50.1
u_correlator.g_lane[4].u_lane.even_enable$_DFF_P_,44,3,15,58.9,116.4
u_correlator.g_lane[5].u_lane.odd_negate$_DFF_P_,43,3,15,103.5,105.4
u_correlator.g_lane[6].u_lane.odd_enable$_DFF_P_,39,3,13,70.2,86.8
u_correlator.g_lane[8].u_lane.even_negate$_DFF_P_,18,2,9,57.1,65.6
u_correlator.g_lane[9].u_lane.odd_negate$_DFF_P_,43,3,15,81.6,110.9
u_correlator.load_copy[1]$_DFF_P_,16,2,8,278.1,209.4
u_derotator.lookup_q[7]$_DFF_P_,28,2,14,71.0,107.3
u_derotator.product_sine_negative$_DFF_P_,24,2,12,59.1,11.1
u_phase_tracker.phase_error[10]$_DFFE_PP_,16,2,8,129.8,155.6
u_phase_tracker.phase_error[13]$_DFFE_PP_,19,2,10,146.9,151.6
u_phase_tracker.phase_error[1]$_DFFE_PP_,16,2,8,108.7,129.9
u_phase_tracker.phase_error[2]$_DFFE_PP_,16,2,8,122.1,145.8
u_phase_tracker.phase_error[5]$_DFFE_PP_,16,2,8,151.3,171.6
