register,loads_before,registers_after,largest_fanout_after,slack_before_ps,slack_after_ps
u_cdc.cfg_freq_shift[3]$_DFFE_PP_,17,2,9,55.7,40.9
u_cdc.cfg_peak_ratio[6]$_DFFE_PP_,30,2,15,52.7,53.9
u_cdc.cfg_phase_gain[0]$_DFFE_PP_,17,2,9,58.1,109.7
u_code_sequencer.chip_last[0]$_DFF_P_,17,2,9,120.5,112.4
u_cordic.y[11][26]$_DFF_P_,26,2,13,84.2,50.5
u_correlator.g_group[0].word_copy[18]$_DFF_P_,16,2,8,87.1,108.9
u_correlator.g_group[0].word_copy[2]$_DFF_P_,16,2,8,77.6,99.9
u_correlator.g_group[0].word_copy[35]$_DFF_P_,16,2,8,60.4,88.9
u_correlator.g_group[0].word_copy[36]$_DFF_P_,16,2,8,53.2,80.1
u_correlator.g_group[0].word_copy[37]$_DFF_P_,16,2,8,76.6,109.4
u_correlator.g_group[0].word_copy[3]$_DFF_P_,16,2,8,83.0,105.5
u_correlator.g_group[0].word_copy[6]$_DFF_P_,16,2,8,48.4,72.9
u_correlator.g_group[1].word_copy[10]$_DFF_P_,16,2,8,66.0,109.7
u_correlator.g_group[1].word_copy[16]$_DFF_P_,16,2,8,48.7,67.9
u_correlator.g_group[1].word_copy[27]$_DFF_P_,16,2,8,98.8,120.8
u_correlator.g_group[1].word_copy[32]$_DFF_P_,16,2,8,61.6,83.8
u_correlator.g_group[1].word_copy[3]$_DFF_P_,16,2,8,84.7,108.5
u_correlator.g_group[1].word_copy[40]$_DFF_P_,16,2,8,54.2,94.9
u_correlator.g_group[1].word_copy[41]$_DFF_P_,17,2,9,85.5,73.9
u_correlator.g_group[1].word_copy[59]$_DFF_P_,16,2,8,81.6,122.5
u_correlator.g_group[2].word_copy[28]$_DFF_P_,16,2,8,43.7,90.7
u_correlator.g_group[2].word_copy[43]$_DFF_P_,16,2,8,65.8,102.3
u_correlator.g_group[2].word_copy[48]$_DFF_P_,16,2,8,49.0,69.2
u_correlator.g_group[2].word_copy[8]$_DFF_P_,16,2,8,27.0,59.5
u_correlator.g_group[3].word_copy[11]$_DFF_P_,16,2,8,80.2,109.4
u_correlator.g_group[3].word_copy[16]$_DFF_P_,16,2,8,49.2,72.6
u_correlator.g_group[3].word_copy[2]$_DFF_P_,16,2,8,37.2,64.0
u_correlator.g_group[3].word_copy[33]$_DFF_P_,16,2,8,58.1,78.3
u_correlator.g_group[3].word_copy[36]$_DFF_P_,16,2,8,59.1,86.8
u_correlator.g_group[3].word_copy[40]$_DFF_P_,16,2,8,43.1,80.9
u_correlator.g_group[3].word_copy[41]$_DFF_P_,16,2,8,67.9,95.8
u_correlator.g_group[3].word_copy[46]$_DFF_P_,16,2,8,73.6,96.9
u_correlator.g_group[3].word_copy[49]$_DFF_P_,16,2,8,62.3,91.2
u_correlator.g_group[3].word_copy[4]$_DFF_P_,16,2,8,64.2,88.9
u_correlator.g_group[3].word_copy[8]$_DFF_P_,16,2,8,25.2,68.6
u_correlator.g_lane[0].u_lane.even_enable$_DFF_P_,36,3,12,62.9,43.8
u_correlator.g_lane[17].u_lane.even_negate$_DFF_P_,23,2,12,64.6,13.2
u_correlator.g_lane[17].u_lane.odd_enable$_DFF_P_,22,2,11,60.1,18.3
u_correlator.g_lane[17].u_lane.odd_negate$_DFF_P_,24,2,12,33.9,4.0
u_correlator.g_lane[18].u_lane.even_enable$_DFF_P_,39,3,13,45.7,13.2
u_correlator.g_lane[18].u_lane.even_negate$_DFF_P_,34,3,12,43.3,53.3
u_correlator.g_lane[19].u_lane.even_enable$_DFF_P_,42,3,14,43.1,66.3
u_correlator.g_lane[19].u_lane.odd_enable$_DFF_P_,41,3,14,49.8,77.9
u_correlator.g_lane[20].u_lane.even_enable$_DFF_P_,38,3,13,41.5,16.3
u_correlator.g_lane[20].u_lane.odd_negate$_DFF_P_,33,3,11,38.0,5.3
u_correlator.g_lane[21].u_lane.even_negate$_DFF_P_,41,3,14,35.8,13.3
u_correlator.g_lane[21].u_lane.odd_enable$_DFF_P_,25,2,13,71.4,7.7
u_correlator.g_lane[22].u_lane.even_enable$_DFF_P_,16,2,8,47.3,15.8
u_correlator.g_lane[22].u_lane.odd_enable$_DFF_P_,26,2,13,67.7,39.9
u_correlator.g_lane[22].u_lane.odd_negate$_DFF_P_,20,2,10,52.3,28.6
u_correlator.g_lane[23].u_lane.odd_enable$_DFF_P_,38,3,13,50.6,16.1
u_correlator.g_lane[23].u_lane.odd_negate$_DFF_P_,41,3,14,44.1,36.0
u_correlator.g_lane[24].u_lane.even_enable$_DFF_P_,24,2,12,81.5,53.6
u_correlator.g_lane[24].u_lane.even_negate$_DFF_P_,24,2,12,71.3,24.4
u_correlator.g_lane[25].u_lane.odd_enable$_DFF_P_,17,2,9,57.8,46.0
u_correlator.g_lane[25].u_lane.odd_negate$_DFF_P_,24,2,12,75.6,49.0
u_correlator.g_lane[26].u_lane.even_enable$_DFF_P_,37,3,13,61.6,34.8
u_correlator.g_lane[27].u_lane.even_enable$_DFF_P_,36,3,12,48.6,27.8
u_correlator.g_lane[27].u_lane.odd_negate$_DFF_P_,17,2,9,57.4,56.9
u_correlator.g_lane[28].u_lane.even_enable$_DFF_P_,40,3,14,79.3,50.4
u_correlator.g_lane[28].u_lane.even_negate$_DFF_P_,20,2,10,59.9,34.7
u_correlator.g_lane[28].u_lane.odd_negate$_DFF_P_,34,3,12,84.4,65.3
u_correlator.g_lane[29].u_lane.even_negate$_DFF_P_,21,2,11,73.7,53.9
u_correlator.g_lane[2].u_lane.even_negate$_DFF_P_,43,3,15,71.4,73.7
u_correlator.g_lane[2].u_lane.odd_enable$_DFF_P_,42,3,14,92.2,105.4
u_correlator.g_lane[30].u_lane.odd_enable$_DFF_P_,24,2,12,81.0,51.5
u_correlator.g_lane[31].u_lane.even_enable$_DFF_P_,32,3,11,59.1,59.0
u_correlator.g_lane[32].u_lane.odd_negate$_DFF_P_,16,2,8,51.4,41.5
u_correlator.g_lane[33].u_lane.even_enable$_DFF_P_,35,3,12,61.4,50.5
u_correlator.g_lane[4].u_lane.even_enable$_DFF_P_,37,3,13,71.6,46.6
u_correlator.g_lane[6].u_lane.even_enable$_DFF_P_,28,2,14,74.1,90.8
u_correlator.g_lane[6].u_lane.even_negate$_DFF_P_,34,3,12,71.7,38.2
u_correlator.g_lane[6].u_lane.odd_enable$_DFF_P_,21,2,11,66.5,57.6
u_correlator.g_lane[8].u_lane.even_enable$_DFF_P_,31,3,11,46.4,29.4
u_derotator.lookup_i[1]$_DFF_P_,17,2,9,44.4,17.9
u_derotator.lookup_q[1]$_DFF_P_,31,3,11,33.2,6.2
u_derotator.product_sine_negative$_DFF_P_,16,2,8,41.6,-5.5
u_phase_tracker.correct$_DFFE_PP_,29,2,15,101.6,115.1
u_phase_tracker.phase_error[11]$_DFFE_PP_,16,2,8,70.9,94.9
u_phase_tracker.phase_error[1]$_DFFE_PP_,17,2,9,75.0,69.2
u_phase_tracker.phase_error[2]$_DFFE_PP_,18,2,9,83.7,109.1
u_phase_tracker.phase_error[4]$_DFFE_PP_,19,2,10,92.7,102.2
u_phase_tracker.phase_error[5]$_DFFE_PP_,18,2,9,57.3,65.4
