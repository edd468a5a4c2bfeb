register,loads_before,registers_after,largest_fanout_after,slack_before_ps,slack_after_ps
u_code_sequencer.transfer_copy[0]$_DFF_P_,30,2,15,518.9,597.3
u_cordic.y[10][26]$_DFF_P_,23,2,12,53.7,20.2
u_cordic.y[5][26]$_DFF_P_,25,2,13,171.3,143.0
u_cordic.y[7][26]$_DFF_P_,21,2,11,214.4,193.0
u_cordic.y[8][26]$_DFF_P_,57,4,15,84.1,69.4
u_cordic.y[9][26]$_DFF_P_,40,3,14,66.3,32.0
u_correlator.g_group[1].word_copy[11]$_DFF_P_,16,2,8,158.4,180.4
u_correlator.g_group[1].word_copy[13]$_DFF_P_,18,2,9,139.3,137.0
u_correlator.g_group[1].word_copy[20]$_DFF_P_,16,2,8,78.0,108.1
u_correlator.g_group[1].word_copy[21]$_DFF_P_,16,2,8,99.3,129.6
u_correlator.g_group[1].word_copy[25]$_DFF_P_,16,2,8,151.8,150.2
u_correlator.g_group[1].word_copy[37]$_DFF_P_,16,2,8,138.1,162.9
u_correlator.g_group[1].word_copy[40]$_DFF_P_,16,2,8,69.6,94.3
u_correlator.g_group[1].word_copy[42]$_DFF_P_,16,2,8,151.2,142.0
u_correlator.g_group[1].word_copy[43]$_DFF_P_,16,2,8,149.6,173.5
u_correlator.g_group[1].word_copy[46]$_DFF_P_,16,2,8,109.9,131.6
u_correlator.g_group[1].word_copy[57]$_DFF_P_,16,2,8,136.1,135.3
u_correlator.g_group[1].word_copy[59]$_DFF_P_,16,2,8,143.7,166.7
u_correlator.g_group[1].word_copy[5]$_DFF_P_,16,2,8,125.3,155.1
u_correlator.g_group[1].word_copy[8]$_DFF_P_,16,2,8,70.8,94.6
u_correlator.g_group[1].word_copy[9]$_DFF_P_,16,2,8,155.9,146.0
u_correlator.g_group[2].word_copy[11]$_DFF_P_,16,2,8,151.9,181.9
u_correlator.g_group[2].word_copy[19]$_DFF_P_,16,2,8,117.9,146.0
u_correlator.g_group[2].word_copy[24]$_DFF_P_,16,2,8,75.8,101.5
u_correlator.g_group[2].word_copy[25]$_DFF_P_,16,2,8,77.1,109.5
u_correlator.g_group[2].word_copy[2]$_DFF_P_,16,2,8,121.9,149.5
u_correlator.g_group[2].word_copy[37]$_DFF_P_,16,2,8,121.0,148.3
u_correlator.g_group[2].word_copy[42]$_DFF_P_,16,2,8,113.5,142.6
u_correlator.g_group[2].word_copy[50]$_DFF_P_,16,2,8,139.0,166.6
u_correlator.g_group[2].word_copy[52]$_DFF_P_,16,2,8,113.0,141.7
u_correlator.g_group[2].word_copy[53]$_DFF_P_,16,2,8,108.6,137.5
u_correlator.g_group[2].word_copy[54]$_DFF_P_,16,2,8,86.2,116.9
u_correlator.g_group[2].word_copy[9]$_DFF_P_,16,2,8,103.2,134.6
u_correlator.g_group[3].word_copy[11]$_DFF_P_,17,2,9,105.4,118.6
u_correlator.g_group[3].word_copy[18]$_DFF_P_,16,2,8,149.0,152.4
u_correlator.g_group[3].word_copy[32]$_DFF_P_,16,2,8,103.2,141.2
u_correlator.g_group[3].word_copy[35]$_DFF_P_,16,2,8,163.2,154.7
u_correlator.g_group[3].word_copy[3]$_DFF_P_,16,2,8,171.9,166.7
u_correlator.g_group[3].word_copy[44]$_DFF_P_,17,2,9,93.3,116.7
u_correlator.g_group[3].word_copy[46]$_DFF_P_,16,2,8,136.4,104.6
u_correlator.g_group[3].word_copy[62]$_DFF_P_,17,2,9,164.7,161.5
u_correlator.g_lane[13].u_lane.even_enable$_DFF_P_,22,2,11,62.8,53.4
u_correlator.g_lane[14].u_lane.even_negate$_DFF_P_,18,2,9,64.3,67.0
u_correlator.g_lane[16].u_lane.even_negate$_DFF_P_,39,3,13,118.1,71.4
u_correlator.g_lane[17].u_lane.even_enable$_DFF_P_,44,3,15,61.7,129.6
u_correlator.g_lane[25].u_lane.even_enable$_DFF_P_,23,2,12,118.5,113.3
u_correlator.g_lane[26].u_lane.even_enable$_DFF_P_,22,2,11,78.0,60.4
u_correlator.g_lane[26].u_lane.even_negate$_DFF_P_,18,2,9,114.4,72.0
u_correlator.g_lane[26].u_lane.odd_enable$_DFF_P_,32,3,11,134.7,125.3
u_correlator.g_lane[27].u_lane.even_enable$_DFF_P_,25,2,13,116.2,83.3
u_correlator.g_lane[27].u_lane.odd_enable$_DFF_P_,37,3,13,133.3,112.0
u_correlator.g_lane[29].u_lane.odd_enable$_DFF_P_,38,3,13,152.1,133.5
u_correlator.g_lane[30].u_lane.even_enable$_DFF_P_,42,3,14,107.8,128.5
u_correlator.g_lane[30].u_lane.odd_enable$_DFF_P_,41,3,14,109.2,139.4
u_correlator.g_lane[30].u_lane.odd_negate$_DFF_P_,36,3,12,65.1,34.2
u_correlator.g_lane[6].u_lane.even_negate$_DFF_P_,24,2,12,121.1,90.0
u_correlator.g_lane[6].u_lane.odd_negate$_DFF_P_,40,3,14,143.8,128.0
u_correlator.g_lane[7].u_lane.odd_negate$_DFF_P_,20,2,10,125.7,92.8
u_correlator.g_lane[8].u_lane.even_negate$_DFF_P_,18,2,9,120.3,79.0
u_correlator.g_lane[8].u_lane.odd_negate$_DFF_P_,18,2,9,139.3,108.9
u_correlator.load_copy[1]$_DFF_P_,17,2,9,343.8,314.3
u_derotator.lookup_i[3]$_DFF_P_,16,2,8,42.6,55.7
u_derotator.lookup_q[0]$_DFF_P_,16,2,8,92.4,79.2
u_derotator.product_sine_negative$_DFF_P_,36,3,12,87.7,45.9
u_first_path.peak_magnitude[18]$_DFFE_PP_,16,2,8,303.2,325.3
u_phase_tracker.phase_error[15]$_DFFE_PP_,30,2,15,163.9,203.5
u_phase_tracker.phase_error[1]$_DFFE_PP_,18,2,9,81.7,58.5
u_phase_tracker.phase_error[2]$_DFFE_PP_,17,2,9,61.4,92.1
