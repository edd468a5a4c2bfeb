register,loads_before,registers_after,largest_fanout_after,slack_before_ps,slack_after_ps
u_code_sequencer.chip_last[0]$_DFF_P_,16,2,8,112.9,140.7
u_code_sequencer.transfer_copy[0]$_DFF_P_,27,2,14,497.5,524.6
u_cordic.y[10][26]$_DFF_P_,16,2,8,75.0,21.4
u_cordic.y[6][26]$_DFF_P_,59,4,15,107.3,109.2
u_cordic.y[9][26]$_DFF_P_,18,2,9,68.3,28.9
u_correlator.g_group[0].word_copy[14]$_DFF_P_,16,2,8,150.6,142.9
u_correlator.g_group[1].word_copy[10]$_DFF_P_,16,2,8,204.5,193.3
u_correlator.g_group[1].word_copy[39]$_DFF_P_,16,2,8,155.9,146.0
u_correlator.g_group[1].word_copy[43]$_DFF_P_,16,2,8,214.8,203.8
u_correlator.g_group[1].word_copy[45]$_DFF_P_,16,2,8,155.6,147.4
u_correlator.g_group[1].word_copy[49]$_DFF_P_,16,2,8,138.8,165.6
u_correlator.g_group[1].word_copy[50]$_DFF_P_,16,2,8,125.8,152.6
u_correlator.g_group[1].word_copy[54]$_DFF_P_,16,2,8,94.3,134.5
u_correlator.g_group[1].word_copy[8]$_DFF_P_,16,2,8,128.6,117.1
u_correlator.g_group[2].word_copy[28]$_DFF_P_,16,2,8,172.0,138.1
u_correlator.g_group[2].word_copy[40]$_DFF_P_,16,2,8,110.9,107.2
u_correlator.g_group[2].word_copy[42]$_DFF_P_,16,2,8,153.1,146.7
u_correlator.g_group[2].word_copy[43]$_DFF_P_,16,2,8,177.7,180.8
u_correlator.g_group[2].word_copy[50]$_DFF_P_,16,2,8,125.4,156.6
u_correlator.g_group[2].word_copy[51]$_DFF_P_,16,2,8,162.5,153.8
u_correlator.g_group[2].word_copy[5]$_DFF_P_,16,2,8,131.0,135.1
u_correlator.g_group[2].word_copy[60]$_DFF_P_,16,2,8,176.4,142.7
u_correlator.g_group[2].word_copy[9]$_DFF_P_,16,2,8,130.3,132.7
u_correlator.g_group[3].word_copy[35]$_DFF_P_,16,2,8,141.6,153.8
u_correlator.g_group[3].word_copy[55]$_DFF_P_,21,2,11,128.6,144.5
u_correlator.g_lane[14].u_lane.odd_negate$_DFF_P_,39,3,13,135.9,93.7
u_correlator.g_lane[16].u_lane.even_negate$_DFF_P_,29,2,15,111.8,107.8
u_correlator.g_lane[1].u_lane.odd_negate$_DFF_P_,18,2,9,124.9,99.6
u_correlator.g_lane[21].u_lane.even_negate$_DFF_P_,17,2,9,98.5,72.1
u_correlator.g_lane[24].u_lane.even_enable$_DFF_P_,28,2,14,96.0,146.0
u_correlator.g_lane[25].u_lane.odd_enable$_DFF_P_,16,2,8,125.1,122.0
u_correlator.g_lane[26].u_lane.even_enable$_DFF_P_,26,2,13,98.8,61.7
u_correlator.g_lane[27].u_lane.odd_enable$_DFF_P_,44,3,15,95.3,122.3
u_correlator.g_lane[29].u_lane.even_enable$_DFF_P_,25,2,13,121.6,97.8
u_correlator.g_lane[29].u_lane.odd_enable$_DFF_P_,24,2,12,74.3,92.2
u_correlator.g_lane[31].u_lane.even_enable$_DFF_P_,16,2,8,86.0,70.1
u_correlator.g_lane[32].u_lane.even_negate$_DFF_P_,39,3,13,88.6,77.2
u_correlator.g_lane[9].u_lane.odd_negate$_DFF_P_,19,2,10,122.9,83.8
u_correlator.load_copy[1]$_DFF_P_,16,2,8,280.6,289.6
u_derotator.cosine_amplitude[10]$_DFF_P_,16,2,8,180.6,206.3
u_derotator.cosine_amplitude[1]$_DFF_P_,16,2,8,72.3,93.3
u_derotator.cosine_amplitude[4]$_DFF_P_,16,2,8,79.1,115.8
u_derotator.cosine_amplitude[9]$_DFF_P_,16,2,8,195.0,218.1
u_derotator.product_sine_negative$_DFF_P_,33,3,11,70.3,79.9
u_first_path.peak_magnitude[18]$_DFFE_PP_,16,2,8,255.6,280.1
u_first_path.peak_magnitude[22]$_DFFE_PP_,16,2,8,321.4,346.0
u_first_path.search_loaded$_DFF_P_,18,2,9,113.7,126.9
u_fragment_ctrl.fragment_start$_SDFF_PP0_,29,2,15,380.2,349.2
u_phase_tracker.correct$_DFFE_PP_,25,2,13,133.1,98.1
u_phase_tracker.phase_error[2]$_DFFE_PP_,18,2,9,103.5,98.1
