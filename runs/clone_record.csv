register,loads_before,registers_after,largest_fanout_after,slack_before_ps,slack_after_ps
u_cdc.cfg_freq_gain[0]$_DFFE_PP_,16,2,8,79.2,101.4
u_cdc.cfg_freq_gain[1]$_DFFE_PP_,17,2,9,76.1,60.0
u_cdc.cfg_freq_gain[2]$_DFFE_PP_,22,2,11,52.9,44.8
u_cdc.cfg_peak_ratio[1]$_DFFE_PP_,28,2,14,91.2,100.5
u_cdc.cfg_phase_gain[0]$_DFFE_PP_,17,2,9,121.1,161.4
u_cdc.cfg_phase_gain[1]$_DFFE_PP_,18,2,9,106.2,90.9
u_code_sequencer.chip_last[0]$_DFF_P_,16,2,8,85.0,109.2
u_cordic.y[13][26]$_DFF_P_,16,2,8,175.7,168.0
u_cordic.y[8][26]$_DFF_P_,17,2,9,56.0,28.6
u_correlator.g_group[0].word_copy[18]$_DFF_P_,16,2,8,85.0,107.5
u_correlator.g_group[0].word_copy[19]$_DFF_P_,16,2,8,79.1,103.0
u_correlator.g_group[0].word_copy[20]$_DFF_P_,16,2,8,54.3,79.6
u_correlator.g_group[0].word_copy[21]$_DFF_P_,16,2,8,62.3,88.0
u_correlator.g_group[0].word_copy[23]$_DFF_P_,16,2,8,71.1,95.5
u_correlator.g_group[0].word_copy[24]$_DFF_P_,16,2,8,68.6,113.9
u_correlator.g_group[0].word_copy[25]$_DFF_P_,16,2,8,87.2,113.6
u_correlator.g_group[0].word_copy[28]$_DFF_P_,16,2,8,79.6,128.6
u_correlator.g_group[0].word_copy[2]$_DFF_P_,16,2,8,76.5,105.8
u_correlator.g_group[0].word_copy[32]$_DFF_P_,16,2,8,81.8,102.8
u_correlator.g_group[0].word_copy[34]$_DFF_P_,16,2,8,78.7,100.7
u_correlator.g_group[0].word_copy[35]$_DFF_P_,16,2,8,79.1,103.0
u_correlator.g_group[0].word_copy[37]$_DFF_P_,16,2,8,51.8,96.4
u_correlator.g_group[0].word_copy[52]$_DFF_P_,16,2,8,68.4,97.6
u_correlator.g_group[0].word_copy[53]$_DFF_P_,16,2,8,58.4,84.7
u_correlator.g_group[0].word_copy[57]$_DFF_P_,16,2,8,83.4,108.9
u_correlator.g_group[0].word_copy[62]$_DFF_P_,16,2,8,45.5,71.2
u_correlator.g_group[1].word_copy[17]$_DFF_P_,16,2,8,34.2,76.7
u_correlator.g_group[1].word_copy[18]$_DFF_P_,16,2,8,50.2,91.4
u_correlator.g_group[1].word_copy[19]$_DFF_P_,16,2,8,47.9,87.7
u_correlator.g_group[1].word_copy[20]$_DFF_P_,17,2,9,65.6,78.9
u_correlator.g_group[1].word_copy[21]$_DFF_P_,16,2,8,57.2,98.2
u_correlator.g_group[1].word_copy[22]$_DFF_P_,16,2,8,57.5,96.1
u_correlator.g_group[1].word_copy[24]$_DFF_P_,16,2,8,68.3,106.1
u_correlator.g_group[1].word_copy[26]$_DFF_P_,16,2,8,60.3,98.0
u_correlator.g_group[1].word_copy[30]$_DFF_P_,16,2,8,47.6,86.5
u_correlator.g_group[1].word_copy[38]$_DFF_P_,16,2,8,57.1,97.4
u_correlator.g_group[1].word_copy[40]$_DFF_P_,16,2,8,61.3,102.1
u_correlator.g_group[1].word_copy[45]$_DFF_P_,16,2,8,65.5,109.7
u_correlator.g_group[1].word_copy[50]$_DFF_P_,16,2,8,65.2,90.8
u_correlator.g_group[1].word_copy[53]$_DFF_P_,16,2,8,52.1,90.2
u_correlator.g_group[1].word_copy[58]$_DFF_P_,16,2,8,55.7,94.7
u_correlator.g_group[1].word_copy[59]$_DFF_P_,16,2,8,80.5,120.2
u_correlator.g_group[1].word_copy[61]$_DFF_P_,16,2,8,51.2,97.3
u_correlator.g_group[1].word_copy[7]$_DFF_P_,16,2,8,81.4,103.5
u_correlator.g_group[1].word_copy[8]$_DFF_P_,16,2,8,62.9,101.9
u_correlator.g_group[2].word_copy[12]$_DFF_P_,16,2,8,82.3,110.9
u_correlator.g_group[2].word_copy[13]$_DFF_P_,16,2,8,46.7,75.9
u_correlator.g_group[2].word_copy[14]$_DFF_P_,16,2,8,46.7,68.4
u_correlator.g_group[2].word_copy[18]$_DFF_P_,16,2,8,67.2,99.4
u_correlator.g_group[2].word_copy[21]$_DFF_P_,16,2,8,71.0,101.1
u_correlator.g_group[2].word_copy[3]$_DFF_P_,16,2,8,70.1,98.5
u_correlator.g_group[2].word_copy[4]$_DFF_P_,16,2,8,53.4,89.3
u_correlator.g_group[2].word_copy[59]$_DFF_P_,16,2,8,103.9,120.3
u_correlator.g_group[3].word_copy[34]$_DFF_P_,17,2,9,44.2,87.6
u_correlator.g_group[3].word_copy[37]$_DFF_P_,16,2,8,46.2,74.4
u_correlator.g_group[3].word_copy[41]$_DFF_P_,17,2,9,78.8,79.6
u_correlator.g_group[3].word_copy[42]$_DFF_P_,17,2,9,55.6,58.4
u_correlator.g_group[3].word_copy[46]$_DFF_P_,16,2,8,54.8,85.6
u_correlator.g_group[3].word_copy[54]$_DFF_P_,16,2,8,68.5,103.5
u_correlator.g_lane[11].u_lane.even_enable$_DFF_P_,26,2,13,37.8,34.5
u_correlator.g_lane[11].u_lane.odd_enable$_DFF_P_,26,2,13,58.4,27.2
u_correlator.g_lane[12].u_lane.even_negate$_DFF_P_,20,2,10,53.8,27.4
u_correlator.g_lane[13].u_lane.even_enable$_DFF_P_,38,3,13,68.5,57.3
u_correlator.g_lane[14].u_lane.odd_enable$_DFF_P_,22,2,11,82.8,55.1
u_correlator.g_lane[15].u_lane.odd_enable$_DFF_P_,16,2,8,48.7,39.7
u_correlator.g_lane[19].u_lane.even_enable$_DFF_P_,21,2,11,88.9,76.9
u_correlator.g_lane[19].u_lane.odd_enable$_DFF_P_,36,3,12,86.6,74.2
u_correlator.g_lane[1].u_lane.even_enable$_DFF_P_,20,2,10,96.0,59.2
u_correlator.g_lane[1].u_lane.odd_enable$_DFF_P_,34,3,12,77.2,48.7
u_correlator.g_lane[20].u_lane.even_enable$_DFF_P_,40,3,14,54.1,46.3
u_correlator.g_lane[20].u_lane.odd_negate$_DFF_P_,38,3,13,55.7,17.3
u_correlator.g_lane[21].u_lane.even_enable$_DFF_P_,45,3,15,61.4,63.3
u_correlator.g_lane[21].u_lane.odd_enable$_DFF_P_,47,4,12,62.3,58.3
u_correlator.g_lane[21].u_lane.odd_negate$_DFF_P_,41,3,14,60.6,61.3
u_correlator.g_lane[22].u_lane.odd_negate$_DFF_P_,16,2,8,53.9,41.8
u_correlator.g_lane[23].u_lane.odd_enable$_DFF_P_,22,2,11,54.4,43.6
u_correlator.g_lane[24].u_lane.even_enable$_DFF_P_,25,2,13,55.3,53.2
u_correlator.g_lane[24].u_lane.even_negate$_DFF_P_,42,3,14,56.6,63.0
u_correlator.g_lane[24].u_lane.odd_enable$_DFF_P_,34,3,12,39.2,16.9
u_correlator.g_lane[24].u_lane.odd_negate$_DFF_P_,42,3,14,45.9,68.5
u_correlator.g_lane[25].u_lane.even_negate$_DFF_P_,21,2,11,38.1,-1.1
u_correlator.g_lane[25].u_lane.odd_negate$_DFF_P_,41,3,14,38.7,40.1
u_correlator.g_lane[27].u_lane.even_enable$_DFF_P_,35,3,12,46.0,56.7
u_correlator.g_lane[27].u_lane.even_negate$_DFF_P_,40,3,14,39.0,3.5
u_correlator.g_lane[27].u_lane.odd_enable$_DFF_P_,35,3,12,40.8,46.7
u_correlator.g_lane[27].u_lane.odd_negate$_DFF_P_,41,3,14,49.0,45.0
u_correlator.g_lane[28].u_lane.odd_enable$_DFF_P_,37,3,13,42.5,78.0
u_correlator.g_lane[29].u_lane.even_enable$_DFF_P_,37,3,13,45.7,77.6
u_correlator.g_lane[29].u_lane.odd_negate$_DFF_P_,41,3,14,60.5,53.8
u_correlator.g_lane[2].u_lane.even_enable$_DFF_P_,39,3,13,46.2,53.6
u_correlator.g_lane[31].u_lane.even_enable$_DFF_P_,20,2,10,49.6,49.3
u_correlator.g_lane[31].u_lane.even_negate$_DFF_P_,28,2,14,50.5,68.5
u_correlator.g_lane[32].u_lane.even_negate$_DFF_P_,25,2,13,39.7,17.9
u_correlator.g_lane[32].u_lane.odd_enable$_DFF_P_,21,2,11,55.7,43.8
u_correlator.g_lane[32].u_lane.odd_negate$_DFF_P_,26,2,13,44.9,10.4
u_correlator.g_lane[33].u_lane.even_enable$_DFF_P_,21,2,11,44.4,36.3
u_correlator.g_lane[33].u_lane.even_negate$_DFF_P_,41,3,14,50.4,47.9
u_correlator.g_lane[4].u_lane.even_negate$_DFF_P_,16,2,8,55.5,37.6
u_correlator.g_lane[8].u_lane.odd_enable$_DFF_P_,16,2,8,40.6,31.2
u_correlator.g_lane[8].u_lane.odd_negate$_DFF_P_,16,2,8,60.5,34.9
u_correlator.g_lane[9].u_lane.even_enable$_DFF_P_,24,2,12,58.0,37.1
u_correlator.g_lane[9].u_lane.odd_negate$_DFF_P_,34,3,12,60.8,66.0
u_correlator.load_copy[1]$_DFF_P_,27,2,14,283.6,232.0
u_correlator.load_copy[3]$_DFF_P_,67,5,14,338.2,295.8
u_derotator.lookup_i[1]$_DFF_P_,29,2,15,24.7,14.9
u_derotator.lookup_q[1]$_DFF_P_,16,2,8,21.8,-6.8
u_derotator.product_sine_negative$_DFF_P_,20,2,10,25.0,29.6
u_phase_tracker.correct$_DFFE_PP_,19,2,10,78.1,96.3
u_phase_tracker.phase_error[1]$_DFFE_PP_,16,2,8,51.9,75.7
u_phase_tracker.phase_error[2]$_DFFE_PP_,17,2,9,64.2,100.7
u_phase_tracker.phase_error[4]$_DFFE_PP_,17,2,9,115.7,112.6
u_phase_tracker.phase_error[5]$_DFFE_PP_,16,2,8,57.7,82.4
