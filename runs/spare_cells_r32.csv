name,cell,kind,group,x_um,y_um
spare_g0_inv_0,INVx1_ASAP7_75t_L,inv,0,11.610,4.320
spare_g0_inv_1,INVx1_ASAP7_75t_L,inv,0,11.502,5.130
spare_g0_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,0,12.528,5.130
spare_g0_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,0,11.448,6.210
spare_g0_buf_0,BUFx2_ASAP7_75t_L,buf,0,13.554,4.860
spare_g0_nand2_0,NAND2x1_ASAP7_75t_L,nand2,0,13.554,4.320
spare_g0_nor2_0,NOR2x1_ASAP7_75t_L,nor2,0,12.636,5.400
spare_g0_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,0,11.556,5.940
spare_g0_oai22_0,OAI22x1_ASAP7_75t_L,oai22,0,13.338,5.940
spare_g0_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,0,13.878,5.130
spare_g0_mux_0_inv,INVx1_ASAP7_75t_L,mux,0,13.878,5.940
spare_g0_tielo_0,TIELOx1_ASAP7_75t_L,tielo,0,13.662,5.400
spare_g0_tielo_1,TIELOx1_ASAP7_75t_L,tielo,0,11.394,5.940
spare_g1_inv_0,INVx1_ASAP7_75t_L,inv,1,112.158,6.210
spare_g1_inv_1,INVx1_ASAP7_75t_L,inv,1,112.320,6.210
spare_g1_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,1,114.318,6.210
spare_g1_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,1,111.672,7.020
spare_g1_buf_0,BUFx2_ASAP7_75t_L,buf,1,113.400,6.750
spare_g1_nand2_0,NAND2x1_ASAP7_75t_L,nand2,1,113.778,7.020
spare_g1_nor2_0,NOR2x1_ASAP7_75t_L,nor2,1,111.726,7.830
spare_g1_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,1,112.050,7.830
spare_g1_oai22_0,OAI22x1_ASAP7_75t_L,oai22,1,113.130,7.290
spare_g1_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,1,113.562,7.560
spare_g1_mux_0_inv,INVx1_ASAP7_75t_L,mux,1,113.832,7.290
spare_g1_tielo_0,TIELOx1_ASAP7_75t_L,tielo,1,114.048,7.560
spare_g1_tielo_1,TIELOx1_ASAP7_75t_L,tielo,1,111.564,7.830
spare_g2_inv_0,INVx1_ASAP7_75t_L,inv,2,137.916,6.750
spare_g2_inv_1,INVx1_ASAP7_75t_L,inv,2,138.510,6.750
spare_g2_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,2,139.428,5.940
spare_g2_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,2,138.024,8.640
spare_g2_buf_0,BUFx2_ASAP7_75t_L,buf,2,139.266,7.830
spare_g2_nand2_0,NAND2x1_ASAP7_75t_L,nand2,2,139.158,6.750
spare_g2_nor2_0,NOR2x1_ASAP7_75t_L,nor2,2,137.538,7.290
spare_g2_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,2,138.078,7.020
spare_g2_oai22_0,OAI22x1_ASAP7_75t_L,oai22,2,139.212,7.290
spare_g2_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,2,140.022,7.290
spare_g2_mux_0_inv,INVx1_ASAP7_75t_L,mux,2,139.860,7.830
spare_g2_tielo_0,TIELOx1_ASAP7_75t_L,tielo,2,140.508,7.290
spare_g2_tielo_1,TIELOx1_ASAP7_75t_L,tielo,2,137.538,7.560
spare_g3_inv_0,INVx1_ASAP7_75t_L,inv,3,63.774,8.640
spare_g3_inv_1,INVx1_ASAP7_75t_L,inv,3,63.936,8.640
spare_g3_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,3,64.854,8.640
spare_g3_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,3,66.096,8.910
spare_g3_buf_0,BUFx2_ASAP7_75t_L,buf,3,65.394,8.370
spare_g3_nand2_0,NAND2x1_ASAP7_75t_L,nand2,3,65.664,8.370
spare_g3_nor2_0,NOR2x1_ASAP7_75t_L,nor2,3,63.774,9.180
spare_g3_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,3,64.368,9.990
spare_g3_oai22_0,OAI22x1_ASAP7_75t_L,oai22,3,64.800,8.910
spare_g3_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,3,65.340,8.910
spare_g3_mux_0_inv,INVx1_ASAP7_75t_L,mux,3,65.826,9.720
spare_g3_tielo_0,TIELOx1_ASAP7_75t_L,tielo,3,65.988,9.720
spare_g3_tielo_1,TIELOx1_ASAP7_75t_L,tielo,3,64.044,9.720
spare_g4_inv_0,INVx1_ASAP7_75t_L,inv,4,83.808,8.370
spare_g4_inv_1,INVx1_ASAP7_75t_L,inv,4,84.078,8.100
spare_g4_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,4,85.428,9.180
spare_g4_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,4,84.402,9.450
spare_g4_buf_0,BUFx2_ASAP7_75t_L,buf,4,85.374,8.100
spare_g4_nand2_0,NAND2x1_ASAP7_75t_L,nand2,4,85.374,8.640
spare_g4_nor2_0,NOR2x1_ASAP7_75t_L,nor2,4,83.700,8.640
spare_g4_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,4,84.024,8.640
spare_g4_oai22_0,OAI22x1_ASAP7_75t_L,oai22,4,84.456,9.720
spare_g4_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,4,85.320,9.720
spare_g4_mux_0_inv,INVx1_ASAP7_75t_L,mux,4,85.806,9.450
spare_g4_tielo_0,TIELOx1_ASAP7_75t_L,tielo,4,85.968,9.450
spare_g4_tielo_1,TIELOx1_ASAP7_75t_L,tielo,4,83.808,9.990
spare_g5_inv_0,INVx1_ASAP7_75t_L,inv,5,46.008,11.880
spare_g5_inv_1,INVx1_ASAP7_75t_L,inv,5,45.954,10.260
spare_g5_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,5,46.332,10.800
spare_g5_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,5,46.008,11.610
spare_g5_buf_0,BUFx2_ASAP7_75t_L,buf,5,47.034,11.070
spare_g5_nand2_0,NAND2x1_ASAP7_75t_L,nand2,5,47.682,10.800
spare_g5_nor2_0,NOR2x1_ASAP7_75t_L,nor2,5,45.684,11.340
spare_g5_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,5,46.494,11.070
spare_g5_oai22_0,OAI22x1_ASAP7_75t_L,oai22,5,46.764,11.340
spare_g5_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,5,47.358,11.610
spare_g5_mux_0_inv,INVx1_ASAP7_75t_L,mux,5,48.114,11.610
spare_g5_tielo_0,TIELOx1_ASAP7_75t_L,tielo,5,47.952,11.610
spare_g5_tielo_1,TIELOx1_ASAP7_75t_L,tielo,5,45.846,11.610
spare_g6_inv_0,INVx1_ASAP7_75t_L,inv,6,28.026,12.150
spare_g6_inv_1,INVx1_ASAP7_75t_L,inv,6,28.242,12.960
spare_g6_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,6,28.350,11.070
spare_g6_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,6,28.026,15.120
spare_g6_buf_0,BUFx2_ASAP7_75t_L,buf,6,28.674,12.690
spare_g6_nand2_0,NAND2x1_ASAP7_75t_L,nand2,6,29.646,12.420
spare_g6_nor2_0,NOR2x1_ASAP7_75t_L,nor2,6,27.864,13.770
spare_g6_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,6,27.594,13.230
spare_g6_oai22_0,OAI22x1_ASAP7_75t_L,oai22,6,28.026,13.230
spare_g6_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,6,29.484,13.500
spare_g6_mux_0_inv,INVx1_ASAP7_75t_L,mux,6,29.160,13.230
spare_g6_tielo_0,TIELOx1_ASAP7_75t_L,tielo,6,29.970,12.420
spare_g6_tielo_1,TIELOx1_ASAP7_75t_L,tielo,6,27.810,13.500
spare_g7_inv_0,INVx1_ASAP7_75t_L,inv,7,124.038,14.580
spare_g7_inv_1,INVx1_ASAP7_75t_L,inv,7,124.200,14.580
spare_g7_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,7,123.228,14.850
spare_g7_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,7,123.768,15.120
spare_g7_buf_0,BUFx2_ASAP7_75t_L,buf,7,125.280,14.580
spare_g7_nand2_0,NAND2x1_ASAP7_75t_L,nand2,7,126.360,15.120
spare_g7_nor2_0,NOR2x1_ASAP7_75t_L,nor2,7,123.876,15.660
spare_g7_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,7,124.092,15.930
spare_g7_oai22_0,OAI22x1_ASAP7_75t_L,oai22,7,124.794,15.930
spare_g7_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,7,125.874,15.120
spare_g7_mux_0_inv,INVx1_ASAP7_75t_L,mux,7,125.874,15.930
spare_g7_tielo_0,TIELOx1_ASAP7_75t_L,tielo,7,126.036,15.930
spare_g7_tielo_1,TIELOx1_ASAP7_75t_L,tielo,7,123.714,15.660
spare_g8_inv_0,INVx1_ASAP7_75t_L,inv,8,8.046,16.470
spare_g8_inv_1,INVx1_ASAP7_75t_L,inv,8,8.208,16.470
spare_g8_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,8,8.370,16.470
spare_g8_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,8,7.938,17.280
spare_g8_buf_0,BUFx2_ASAP7_75t_L,buf,8,9.396,17.550
spare_g8_nand2_0,NAND2x1_ASAP7_75t_L,nand2,8,9.828,17.010
spare_g8_nor2_0,NOR2x1_ASAP7_75t_L,nor2,8,8.208,17.010
spare_g8_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,8,8.370,17.550
spare_g8_oai22_0,OAI22x1_ASAP7_75t_L,oai22,8,8.802,17.550
spare_g8_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,8,9.342,17.010
spare_g8_mux_0_inv,INVx1_ASAP7_75t_L,mux,8,9.828,17.550
spare_g8_tielo_0,TIELOx1_ASAP7_75t_L,tielo,8,9.990,17.550
spare_g8_tielo_1,TIELOx1_ASAP7_75t_L,tielo,8,8.208,17.550
spare_g9_inv_0,INVx1_ASAP7_75t_L,inv,9,98.064,18.360
spare_g9_inv_1,INVx1_ASAP7_75t_L,inv,9,98.226,18.360
spare_g9_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,9,98.226,15.120
spare_g9_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,9,98.010,21.060
spare_g9_buf_0,BUFx2_ASAP7_75t_L,buf,9,99.198,18.630
spare_g9_nand2_0,NAND2x1_ASAP7_75t_L,nand2,9,99.414,19.170
spare_g9_nor2_0,NOR2x1_ASAP7_75t_L,nor2,9,97.956,19.710
spare_g9_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,9,98.442,18.630
spare_g9_oai22_0,OAI22x1_ASAP7_75t_L,oai22,9,98.766,19.170
spare_g9_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,9,99.306,18.360
spare_g9_mux_0_inv,INVx1_ASAP7_75t_L,mux,9,99.306,19.710
spare_g9_tielo_0,TIELOx1_ASAP7_75t_L,tielo,9,101.088,19.170
spare_g9_tielo_1,TIELOx1_ASAP7_75t_L,tielo,9,98.010,19.170
spare_g10_inv_0,INVx1_ASAP7_75t_L,inv,10,65.988,24.570
spare_g10_inv_1,INVx1_ASAP7_75t_L,inv,10,66.420,24.840
spare_g10_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,10,67.338,24.840
spare_g10_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,10,66.312,26.460
spare_g10_buf_0,BUFx2_ASAP7_75t_L,buf,10,67.446,25.650
spare_g10_nand2_0,NAND2x1_ASAP7_75t_L,nand2,10,67.338,24.570
spare_g10_nor2_0,NOR2x1_ASAP7_75t_L,nor2,10,66.150,25.650
spare_g10_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,10,66.312,25.110
spare_g10_oai22_0,OAI22x1_ASAP7_75t_L,oai22,10,66.744,25.110
spare_g10_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,10,67.338,25.380
spare_g10_mux_0_inv,INVx1_ASAP7_75t_L,mux,10,67.770,25.920
spare_g10_tielo_0,TIELOx1_ASAP7_75t_L,tielo,10,68.256,25.650
spare_g10_tielo_1,TIELOx1_ASAP7_75t_L,tielo,10,65.718,25.380
spare_g11_inv_0,INVx1_ASAP7_75t_L,inv,11,141.912,24.570
spare_g11_inv_1,INVx1_ASAP7_75t_L,inv,11,141.858,25.110
spare_g11_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,11,142.344,24.030
spare_g11_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,11,142.020,25.110
spare_g11_buf_0,BUFx2_ASAP7_75t_L,buf,11,143.424,24.840
spare_g11_nand2_0,NAND2x1_ASAP7_75t_L,nand2,11,143.694,25.110
spare_g11_nor2_0,NOR2x1_ASAP7_75t_L,nor2,11,142.020,25.920
spare_g11_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,11,142.344,25.650
spare_g11_oai22_0,OAI22x1_ASAP7_75t_L,oai22,11,142.614,25.380
spare_g11_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,11,143.316,25.650
spare_g11_mux_0_inv,INVx1_ASAP7_75t_L,mux,11,143.802,25.650
spare_g11_tielo_0,TIELOx1_ASAP7_75t_L,tielo,11,143.964,25.650
spare_g11_tielo_1,TIELOx1_ASAP7_75t_L,tielo,11,141.858,25.920
spare_g12_inv_0,INVx1_ASAP7_75t_L,inv,12,34.020,28.350
spare_g12_inv_1,INVx1_ASAP7_75t_L,inv,12,34.182,28.350
spare_g12_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,12,33.966,29.700
spare_g12_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,12,34.020,30.780
spare_g12_buf_0,BUFx2_ASAP7_75t_L,buf,12,35.802,29.160
spare_g12_nand2_0,NAND2x1_ASAP7_75t_L,nand2,12,35.478,29.700
spare_g12_nor2_0,NOR2x1_ASAP7_75t_L,nor2,12,34.020,29.430
spare_g12_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,12,33.858,29.160
spare_g12_oai22_0,OAI22x1_ASAP7_75t_L,oai22,12,35.262,29.160
spare_g12_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,12,35.370,30.780
spare_g12_mux_0_inv,INVx1_ASAP7_75t_L,mux,12,36.288,29.700
spare_g12_tielo_0,TIELOx1_ASAP7_75t_L,tielo,12,36.126,29.700
spare_g12_tielo_1,TIELOx1_ASAP7_75t_L,tielo,12,33.804,29.700
spare_g13_inv_0,INVx1_ASAP7_75t_L,inv,13,8.046,30.510
spare_g13_inv_1,INVx1_ASAP7_75t_L,inv,13,8.208,30.780
spare_g13_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,13,8.370,29.970
spare_g13_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,13,7.722,30.240
spare_g13_buf_0,BUFx2_ASAP7_75t_L,buf,13,8.856,31.590
spare_g13_nand2_0,NAND2x1_ASAP7_75t_L,nand2,13,10.368,31.050
spare_g13_nor2_0,NOR2x1_ASAP7_75t_L,nor2,13,7.830,31.860
spare_g13_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,13,8.262,31.050
spare_g13_oai22_0,OAI22x1_ASAP7_75t_L,oai22,13,8.424,30.780
spare_g13_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,13,9.396,30.780
spare_g13_mux_0_inv,INVx1_ASAP7_75t_L,mux,13,10.368,31.320
spare_g13_tielo_0,TIELOx1_ASAP7_75t_L,tielo,13,10.044,31.590
spare_g13_tielo_1,TIELOx1_ASAP7_75t_L,tielo,13,8.046,31.590
spare_g14_inv_0,INVx1_ASAP7_75t_L,inv,14,111.996,32.670
spare_g14_inv_1,INVx1_ASAP7_75t_L,inv,14,111.834,32.670
spare_g14_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,14,112.374,34.290
spare_g14_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,14,112.050,33.750
spare_g14_buf_0,BUFx2_ASAP7_75t_L,buf,14,113.400,31.860
spare_g14_nand2_0,NAND2x1_ASAP7_75t_L,nand2,14,114.210,33.210
spare_g14_nor2_0,NOR2x1_ASAP7_75t_L,nor2,14,112.590,33.210
spare_g14_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,14,111.672,32.940
spare_g14_oai22_0,OAI22x1_ASAP7_75t_L,oai22,14,112.914,32.670
spare_g14_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,14,113.724,33.210
spare_g14_mux_0_inv,INVx1_ASAP7_75t_L,mux,14,113.940,33.480
spare_g14_tielo_0,TIELOx1_ASAP7_75t_L,tielo,14,114.534,33.210
spare_g14_tielo_1,TIELOx1_ASAP7_75t_L,tielo,14,111.888,33.750
spare_g15_inv_0,INVx1_ASAP7_75t_L,inv,15,85.914,36.720
spare_g15_inv_1,INVx1_ASAP7_75t_L,inv,15,86.184,36.180
spare_g15_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,15,86.400,38.610
spare_g15_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,15,86.616,35.640
spare_g15_buf_0,BUFx2_ASAP7_75t_L,buf,15,87.048,36.720
spare_g15_nand2_0,NAND2x1_ASAP7_75t_L,nand2,15,88.182,36.990
spare_g15_nor2_0,NOR2x1_ASAP7_75t_L,nor2,15,86.454,37.260
spare_g15_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,15,86.346,37.530
spare_g15_oai22_0,OAI22x1_ASAP7_75t_L,oai22,15,86.778,37.260
spare_g15_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,15,87.318,36.720
spare_g15_mux_0_inv,INVx1_ASAP7_75t_L,mux,15,87.750,36.990
spare_g15_tielo_0,TIELOx1_ASAP7_75t_L,tielo,15,87.750,37.530
spare_g15_tielo_1,TIELOx1_ASAP7_75t_L,tielo,15,86.184,37.530
spare_g16_inv_0,INVx1_ASAP7_75t_L,inv,16,126.198,36.720
spare_g16_inv_1,INVx1_ASAP7_75t_L,inv,16,126.198,36.450
spare_g16_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,16,126.360,37.260
spare_g16_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,16,126.036,36.990
spare_g16_buf_0,BUFx2_ASAP7_75t_L,buf,16,127.386,36.990
spare_g16_nand2_0,NAND2x1_ASAP7_75t_L,nand2,16,127.656,36.990
spare_g16_nor2_0,NOR2x1_ASAP7_75t_L,nor2,16,126.036,37.530
spare_g16_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,16,126.360,37.530
spare_g16_oai22_0,OAI22x1_ASAP7_75t_L,oai22,16,126.792,37.530
spare_g16_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,16,127.332,37.530
spare_g16_mux_0_inv,INVx1_ASAP7_75t_L,mux,16,127.818,37.260
spare_g16_tielo_0,TIELOx1_ASAP7_75t_L,tielo,16,127.980,37.260
spare_g16_tielo_1,TIELOx1_ASAP7_75t_L,tielo,16,125.874,37.530
spare_g17_inv_0,INVx1_ASAP7_75t_L,inv,17,59.346,40.770
spare_g17_inv_1,INVx1_ASAP7_75t_L,inv,17,59.508,40.770
spare_g17_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,17,59.562,40.500
spare_g17_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,17,59.508,41.580
spare_g17_buf_0,BUFx2_ASAP7_75t_L,buf,17,61.398,40.770
spare_g17_nand2_0,NAND2x1_ASAP7_75t_L,nand2,17,61.506,41.580
spare_g17_nor2_0,NOR2x1_ASAP7_75t_L,nor2,17,59.994,40.770
spare_g17_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,17,59.292,41.310
spare_g17_oai22_0,OAI22x1_ASAP7_75t_L,oai22,17,61.074,41.310
spare_g17_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,17,61.614,41.310
spare_g17_mux_0_inv,INVx1_ASAP7_75t_L,mux,17,62.262,41.310
spare_g17_tielo_0,TIELOx1_ASAP7_75t_L,tielo,17,62.100,41.310
spare_g17_tielo_1,TIELOx1_ASAP7_75t_L,tielo,17,59.724,41.850
spare_g18_inv_0,INVx1_ASAP7_75t_L,inv,18,139.860,40.500
spare_g18_inv_1,INVx1_ASAP7_75t_L,inv,18,140.616,40.500
spare_g18_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,18,140.346,39.960
spare_g18_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,18,140.184,40.230
spare_g18_buf_0,BUFx2_ASAP7_75t_L,buf,18,141.372,40.500
spare_g18_nand2_0,NAND2x1_ASAP7_75t_L,nand2,18,142.182,41.040
spare_g18_nor2_0,NOR2x1_ASAP7_75t_L,nor2,18,140.022,40.500
spare_g18_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,18,140.076,41.850
spare_g18_oai22_0,OAI22x1_ASAP7_75t_L,oai22,18,140.778,41.310
spare_g18_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,18,141.156,41.580
spare_g18_mux_0_inv,INVx1_ASAP7_75t_L,mux,18,141.858,41.040
spare_g18_tielo_0,TIELOx1_ASAP7_75t_L,tielo,18,141.318,41.310
spare_g18_tielo_1,TIELOx1_ASAP7_75t_L,tielo,18,139.968,41.310
spare_g19_inv_0,INVx1_ASAP7_75t_L,inv,19,8.046,44.820
spare_g19_inv_1,INVx1_ASAP7_75t_L,inv,19,8.208,44.820
spare_g19_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,19,8.370,44.820
spare_g19_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,19,8.046,45.090
spare_g19_buf_0,BUFx2_ASAP7_75t_L,buf,19,9.396,44.550
spare_g19_nand2_0,NAND2x1_ASAP7_75t_L,nand2,19,9.882,45.090
spare_g19_nor2_0,NOR2x1_ASAP7_75t_L,nor2,19,7.884,45.360
spare_g19_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,19,8.208,45.360
spare_g19_oai22_0,OAI22x1_ASAP7_75t_L,oai22,19,8.640,45.360
spare_g19_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,19,9.396,45.090
spare_g19_mux_0_inv,INVx1_ASAP7_75t_L,mux,19,9.666,45.630
spare_g19_tielo_0,TIELOx1_ASAP7_75t_L,tielo,19,9.828,45.630
spare_g19_tielo_1,TIELOx1_ASAP7_75t_L,tielo,19,7.938,45.630
spare_g20_inv_0,INVx1_ASAP7_75t_L,inv,20,33.858,46.980
spare_g20_inv_1,INVx1_ASAP7_75t_L,inv,20,34.182,46.440
spare_g20_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,20,34.182,46.980
spare_g20_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,20,34.128,47.520
spare_g20_buf_0,BUFx2_ASAP7_75t_L,buf,20,35.424,47.790
spare_g20_nand2_0,NAND2x1_ASAP7_75t_L,nand2,20,35.910,46.710
spare_g20_nor2_0,NOR2x1_ASAP7_75t_L,nor2,20,33.750,47.250
spare_g20_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,20,34.074,47.250
spare_g20_oai22_0,OAI22x1_ASAP7_75t_L,oai22,20,34.884,46.710
spare_g20_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,20,35.424,46.710
spare_g20_mux_0_inv,INVx1_ASAP7_75t_L,mux,20,35.748,47.790
spare_g20_tielo_0,TIELOx1_ASAP7_75t_L,tielo,20,35.910,47.250
spare_g20_tielo_1,TIELOx1_ASAP7_75t_L,tielo,20,34.020,46.980
spare_g21_inv_0,INVx1_ASAP7_75t_L,inv,21,99.846,50.760
spare_g21_inv_1,INVx1_ASAP7_75t_L,inv,21,100.170,50.490
spare_g21_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,21,100.980,50.220
spare_g21_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,21,100.062,52.650
spare_g21_buf_0,BUFx2_ASAP7_75t_L,buf,21,101.304,51.030
spare_g21_nand2_0,NAND2x1_ASAP7_75t_L,nand2,21,101.844,50.760
spare_g21_nor2_0,NOR2x1_ASAP7_75t_L,nor2,21,100.062,51.840
spare_g21_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,21,100.332,51.030
spare_g21_oai22_0,OAI22x1_ASAP7_75t_L,oai22,21,100.764,51.030
spare_g21_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,21,101.304,51.570
spare_g21_mux_0_inv,INVx1_ASAP7_75t_L,mux,21,101.628,51.300
spare_g21_tielo_0,TIELOx1_ASAP7_75t_L,tielo,21,101.952,51.570
spare_g21_tielo_1,TIELOx1_ASAP7_75t_L,tielo,21,99.738,51.840
spare_g22_inv_0,INVx1_ASAP7_75t_L,inv,22,71.874,54.540
spare_g22_inv_1,INVx1_ASAP7_75t_L,inv,22,72.360,54.540
spare_g22_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,22,73.764,55.080
spare_g22_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,22,71.064,55.350
spare_g22_buf_0,BUFx2_ASAP7_75t_L,buf,22,72.900,55.080
spare_g22_nand2_0,NAND2x1_ASAP7_75t_L,nand2,22,73.818,55.620
spare_g22_nor2_0,NOR2x1_ASAP7_75t_L,nor2,22,72.036,54.540
spare_g22_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,22,71.766,55.620
spare_g22_oai22_0,OAI22x1_ASAP7_75t_L,oai22,22,72.738,55.350
spare_g22_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,22,73.872,55.350
spare_g22_mux_0_inv,INVx1_ASAP7_75t_L,mux,22,74.142,55.620
spare_g22_tielo_0,TIELOx1_ASAP7_75t_L,tielo,22,74.358,55.350
spare_g22_tielo_1,TIELOx1_ASAP7_75t_L,tielo,22,72.360,55.620
spare_g23_inv_0,INVx1_ASAP7_75t_L,inv,23,117.990,58.860
spare_g23_inv_1,INVx1_ASAP7_75t_L,inv,23,117.828,58.860
spare_g23_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,23,118.368,59.670
spare_g23_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,23,118.044,59.400
spare_g23_buf_0,BUFx2_ASAP7_75t_L,buf,23,119.070,58.590
spare_g23_nand2_0,NAND2x1_ASAP7_75t_L,nand2,23,120.690,59.130
spare_g23_nor2_0,NOR2x1_ASAP7_75t_L,nor2,23,117.990,59.130
spare_g23_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,23,118.368,58.860
spare_g23_oai22_0,OAI22x1_ASAP7_75t_L,oai22,23,118.314,59.130
spare_g23_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,23,120.204,59.130
spare_g23_mux_0_inv,INVx1_ASAP7_75t_L,mux,23,120.312,58.860
spare_g23_tielo_0,TIELOx1_ASAP7_75t_L,tielo,23,120.636,59.940
spare_g23_tielo_1,TIELOx1_ASAP7_75t_L,tielo,23,117.882,59.670
spare_g24_inv_0,INVx1_ASAP7_75t_L,inv,24,7.884,60.480
spare_g24_inv_1,INVx1_ASAP7_75t_L,inv,24,8.424,60.750
spare_g24_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,24,9.072,60.750
spare_g24_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,24,8.046,61.560
spare_g24_buf_0,BUFx2_ASAP7_75t_L,buf,24,9.396,61.560
spare_g24_nand2_0,NAND2x1_ASAP7_75t_L,nand2,24,9.666,60.480
spare_g24_nor2_0,NOR2x1_ASAP7_75t_L,nor2,24,8.046,60.480
spare_g24_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,24,8.424,62.100
spare_g24_oai22_0,OAI22x1_ASAP7_75t_L,oai22,24,8.910,61.290
spare_g24_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,24,9.450,61.290
spare_g24_mux_0_inv,INVx1_ASAP7_75t_L,mux,24,9.828,61.560
spare_g24_tielo_0,TIELOx1_ASAP7_75t_L,tielo,24,9.990,61.290
spare_g24_tielo_1,TIELOx1_ASAP7_75t_L,tielo,24,7.938,61.830
spare_g25_inv_0,INVx1_ASAP7_75t_L,inv,25,33.750,62.100
spare_g25_inv_1,INVx1_ASAP7_75t_L,inv,25,34.074,63.180
spare_g25_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,25,34.398,62.640
spare_g25_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,25,34.884,63.720
spare_g25_buf_0,BUFx2_ASAP7_75t_L,buf,25,35.694,62.910
spare_g25_nand2_0,NAND2x1_ASAP7_75t_L,nand2,25,35.910,62.370
spare_g25_nor2_0,NOR2x1_ASAP7_75t_L,nor2,25,33.966,63.450
spare_g25_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,25,34.074,64.260
spare_g25_oai22_0,OAI22x1_ASAP7_75t_L,oai22,25,35.208,63.450
spare_g25_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,25,35.748,63.450
spare_g25_mux_0_inv,INVx1_ASAP7_75t_L,mux,25,36.234,63.450
spare_g25_tielo_0,TIELOx1_ASAP7_75t_L,tielo,25,35.640,63.180
spare_g25_tielo_1,TIELOx1_ASAP7_75t_L,tielo,25,33.912,64.260
spare_g26_inv_0,INVx1_ASAP7_75t_L,inv,26,59.616,66.690
spare_g26_inv_1,INVx1_ASAP7_75t_L,inv,26,60.210,66.150
spare_g26_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,26,59.778,66.690
spare_g26_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,26,60.048,67.770
spare_g26_buf_0,BUFx2_ASAP7_75t_L,buf,26,61.830,66.960
spare_g26_nand2_0,NAND2x1_ASAP7_75t_L,nand2,26,61.668,66.690
spare_g26_nor2_0,NOR2x1_ASAP7_75t_L,nor2,26,59.454,67.230
spare_g26_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,26,60.858,66.960
spare_g26_oai22_0,OAI22x1_ASAP7_75t_L,oai22,26,60.804,68.040
spare_g26_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,26,61.398,67.770
spare_g26_mux_0_inv,INVx1_ASAP7_75t_L,mux,26,61.884,67.770
spare_g26_tielo_0,TIELOx1_ASAP7_75t_L,tielo,26,61.992,66.690
spare_g26_tielo_1,TIELOx1_ASAP7_75t_L,tielo,26,59.886,67.770
spare_g27_inv_0,INVx1_ASAP7_75t_L,inv,27,89.856,66.960
spare_g27_inv_1,INVx1_ASAP7_75t_L,inv,27,89.694,66.960
spare_g27_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,27,90.396,66.150
spare_g27_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,27,90.018,67.500
spare_g27_buf_0,BUFx2_ASAP7_75t_L,buf,27,91.476,67.230
spare_g27_nand2_0,NAND2x1_ASAP7_75t_L,nand2,27,91.638,66.420
spare_g27_nor2_0,NOR2x1_ASAP7_75t_L,nor2,27,89.640,67.230
spare_g27_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,27,89.964,67.230
spare_g27_oai22_0,OAI22x1_ASAP7_75t_L,oai22,27,90.396,67.230
spare_g27_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,27,91.368,67.500
spare_g27_mux_0_inv,INVx1_ASAP7_75t_L,mux,27,91.854,67.500
spare_g27_tielo_0,TIELOx1_ASAP7_75t_L,tielo,27,91.908,67.770
spare_g27_tielo_1,TIELOx1_ASAP7_75t_L,tielo,27,89.856,67.500
spare_g28_inv_0,INVx1_ASAP7_75t_L,inv,28,73.872,76.410
spare_g28_inv_1,INVx1_ASAP7_75t_L,inv,28,74.358,76.410
spare_g28_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,28,73.710,76.680
spare_g28_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,28,74.520,77.760
spare_g28_buf_0,BUFx2_ASAP7_75t_L,buf,28,75.384,76.410
spare_g28_nand2_0,NAND2x1_ASAP7_75t_L,nand2,28,75.600,76.680
spare_g28_nor2_0,NOR2x1_ASAP7_75t_L,nor2,28,74.034,76.410
spare_g28_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,28,74.682,76.950
spare_g28_oai22_0,OAI22x1_ASAP7_75t_L,oai22,28,75.006,77.490
spare_g28_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,28,75.546,77.490
spare_g28_mux_0_inv,INVx1_ASAP7_75t_L,mux,28,75.654,76.950
spare_g28_tielo_0,TIELOx1_ASAP7_75t_L,tielo,28,76.032,77.490
spare_g28_tielo_1,TIELOx1_ASAP7_75t_L,tielo,28,73.494,77.490
spare_g29_inv_0,INVx1_ASAP7_75t_L,inv,29,104.274,78.840
spare_g29_inv_1,INVx1_ASAP7_75t_L,inv,29,104.112,78.570
spare_g29_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,29,102.546,78.570
spare_g29_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,29,105.300,78.300
spare_g29_buf_0,BUFx2_ASAP7_75t_L,buf,29,106.704,78.840
spare_g29_nand2_0,NAND2x1_ASAP7_75t_L,nand2,29,106.110,78.840
spare_g29_nor2_0,NOR2x1_ASAP7_75t_L,nor2,29,102.870,79.380
spare_g29_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,29,103.194,79.380
spare_g29_oai22_0,OAI22x1_ASAP7_75t_L,oai22,29,104.436,79.110
spare_g29_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,29,106.974,79.650
spare_g29_mux_0_inv,INVx1_ASAP7_75t_L,mux,29,106.164,79.110
spare_g29_tielo_0,TIELOx1_ASAP7_75t_L,tielo,29,106.488,80.190
spare_g29_tielo_1,TIELOx1_ASAP7_75t_L,tielo,29,104.004,80.190
spare_g30_inv_0,INVx1_ASAP7_75t_L,inv,30,121.824,78.840
spare_g30_inv_1,INVx1_ASAP7_75t_L,inv,30,121.662,78.840
spare_g30_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,30,123.390,79.110
spare_g30_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,30,122.040,79.110
spare_g30_buf_0,BUFx2_ASAP7_75t_L,buf,30,123.444,79.380
spare_g30_nand2_0,NAND2x1_ASAP7_75t_L,nand2,30,123.876,79.380
spare_g30_nor2_0,NOR2x1_ASAP7_75t_L,nor2,30,121.500,79.380
spare_g30_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,30,122.148,78.570
spare_g30_oai22_0,OAI22x1_ASAP7_75t_L,oai22,30,122.796,80.190
spare_g30_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,30,123.336,78.840
spare_g30_mux_0_inv,INVx1_ASAP7_75t_L,mux,30,123.822,79.920
spare_g30_tielo_0,TIELOx1_ASAP7_75t_L,tielo,30,123.984,79.920
spare_g30_tielo_1,TIELOx1_ASAP7_75t_L,tielo,30,121.878,79.110
spare_g31_inv_0,INVx1_ASAP7_75t_L,inv,31,8.046,79.920
spare_g31_inv_1,INVx1_ASAP7_75t_L,inv,31,8.478,80.190
spare_g31_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,31,8.964,80.460
spare_g31_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,31,7.830,82.620
spare_g31_buf_0,BUFx2_ASAP7_75t_L,buf,31,9.396,80.190
spare_g31_nand2_0,NAND2x1_ASAP7_75t_L,nand2,31,9.342,81.000
spare_g31_nor2_0,NOR2x1_ASAP7_75t_L,nor2,31,8.478,81.000
spare_g31_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,31,8.262,80.730
spare_g31_oai22_0,OAI22x1_ASAP7_75t_L,oai22,31,8.802,81.000
spare_g31_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,31,10.206,81.000
spare_g31_mux_0_inv,INVx1_ASAP7_75t_L,mux,31,10.206,80.730
spare_g31_tielo_0,TIELOx1_ASAP7_75t_L,tielo,31,10.044,80.730
spare_g31_tielo_1,TIELOx1_ASAP7_75t_L,tielo,31,8.424,81.540
spare_g32_inv_0,INVx1_ASAP7_75t_L,inv,32,31.860,79.920
spare_g32_inv_1,INVx1_ASAP7_75t_L,inv,32,32.346,80.190
spare_g32_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,32,32.238,80.730
spare_g32_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,32,32.724,82.890
spare_g32_buf_0,BUFx2_ASAP7_75t_L,buf,32,33.210,81.270
spare_g32_nand2_0,NAND2x1_ASAP7_75t_L,nand2,32,33.372,79.920
spare_g32_nor2_0,NOR2x1_ASAP7_75t_L,nor2,32,32.022,82.350
spare_g32_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,32,31.806,80.730
spare_g32_oai22_0,OAI22x1_ASAP7_75t_L,oai22,32,34.074,81.270
spare_g32_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,32,33.318,80.190
spare_g32_mux_0_inv,INVx1_ASAP7_75t_L,mux,32,33.804,80.190
spare_g32_tielo_0,TIELOx1_ASAP7_75t_L,tielo,32,33.750,81.810
spare_g32_tielo_1,TIELOx1_ASAP7_75t_L,tielo,32,31.806,81.810
spare_g33_inv_0,INVx1_ASAP7_75t_L,inv,33,61.776,88.830
spare_g33_inv_1,INVx1_ASAP7_75t_L,inv,33,62.316,88.560
spare_g33_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,33,63.936,88.290
spare_g33_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,33,62.046,90.990
spare_g33_buf_0,BUFx2_ASAP7_75t_L,buf,33,63.180,89.100
spare_g33_nand2_0,NAND2x1_ASAP7_75t_L,nand2,33,63.450,89.100
spare_g33_nor2_0,NOR2x1_ASAP7_75t_L,nor2,33,61.830,89.910
spare_g33_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,33,62.154,89.910
spare_g33_oai22_0,OAI22x1_ASAP7_75t_L,oai22,33,62.748,89.640
spare_g33_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,33,63.288,89.370
spare_g33_mux_0_inv,INVx1_ASAP7_75t_L,mux,33,63.828,89.640
spare_g33_tielo_0,TIELOx1_ASAP7_75t_L,tielo,33,63.990,89.640
spare_g33_tielo_1,TIELOx1_ASAP7_75t_L,tielo,33,62.478,89.640
spare_g34_inv_0,INVx1_ASAP7_75t_L,inv,34,82.026,90.720
spare_g34_inv_1,INVx1_ASAP7_75t_L,inv,34,81.864,90.720
spare_g34_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,34,82.620,89.100
spare_g34_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,34,81.054,90.990
spare_g34_buf_0,BUFx2_ASAP7_75t_L,buf,34,83.592,90.450
spare_g34_nand2_0,NAND2x1_ASAP7_75t_L,nand2,34,83.808,90.990
spare_g34_nor2_0,NOR2x1_ASAP7_75t_L,nor2,34,82.026,91.260
spare_g34_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,34,82.350,90.180
spare_g34_oai22_0,OAI22x1_ASAP7_75t_L,oai22,34,82.404,91.260
spare_g34_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,34,83.322,90.990
spare_g34_mux_0_inv,INVx1_ASAP7_75t_L,mux,34,83.808,91.530
spare_g34_tielo_0,TIELOx1_ASAP7_75t_L,tielo,34,84.294,91.260
spare_g34_tielo_1,TIELOx1_ASAP7_75t_L,tielo,34,81.540,91.530
spare_g35_inv_0,INVx1_ASAP7_75t_L,inv,35,42.012,94.500
spare_g35_inv_1,INVx1_ASAP7_75t_L,inv,35,42.228,94.770
spare_g35_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,35,42.336,94.500
spare_g35_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,35,42.012,93.150
spare_g35_buf_0,BUFx2_ASAP7_75t_L,buf,35,43.362,95.310
spare_g35_nand2_0,NAND2x1_ASAP7_75t_L,nand2,35,43.686,94.500
spare_g35_nor2_0,NOR2x1_ASAP7_75t_L,nor2,35,41.850,95.040
spare_g35_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,35,42.282,96.120
spare_g35_oai22_0,OAI22x1_ASAP7_75t_L,oai22,35,42.228,95.310
spare_g35_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,35,43.794,95.310
spare_g35_mux_0_inv,INVx1_ASAP7_75t_L,mux,35,44.442,95.310
spare_g35_tielo_0,TIELOx1_ASAP7_75t_L,tielo,35,44.280,95.310
spare_g35_tielo_1,TIELOx1_ASAP7_75t_L,tielo,35,42.012,95.850
spare_g36_inv_0,INVx1_ASAP7_75t_L,inv,36,118.044,94.500
spare_g36_inv_1,INVx1_ASAP7_75t_L,inv,36,117.882,94.500
spare_g36_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,36,118.692,93.960
spare_g36_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,36,118.152,94.230
spare_g36_buf_0,BUFx2_ASAP7_75t_L,buf,36,119.286,95.310
spare_g36_nand2_0,NAND2x1_ASAP7_75t_L,nand2,36,119.664,94.500
spare_g36_nor2_0,NOR2x1_ASAP7_75t_L,nor2,36,117.882,95.310
spare_g36_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,36,118.368,95.310
spare_g36_oai22_0,OAI22x1_ASAP7_75t_L,oai22,36,118.908,95.040
spare_g36_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,36,119.448,95.040
spare_g36_mux_0_inv,INVx1_ASAP7_75t_L,mux,36,119.718,95.310
spare_g36_tielo_0,TIELOx1_ASAP7_75t_L,tielo,36,120.042,95.310
spare_g36_tielo_1,TIELOx1_ASAP7_75t_L,tielo,36,118.044,95.580
spare_g37_inv_0,INVx1_ASAP7_75t_L,inv,37,20.034,98.280
spare_g37_inv_1,INVx1_ASAP7_75t_L,inv,37,20.574,98.820
spare_g37_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,37,20.142,99.630
spare_g37_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,37,20.034,100.440
spare_g37_buf_0,BUFx2_ASAP7_75t_L,buf,37,21.384,98.550
spare_g37_nand2_0,NAND2x1_ASAP7_75t_L,nand2,37,22.032,99.090
spare_g37_nor2_0,NOR2x1_ASAP7_75t_L,nor2,37,19.278,99.090
spare_g37_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,37,19.602,99.090
spare_g37_oai22_0,OAI22x1_ASAP7_75t_L,oai22,37,21.222,98.820
spare_g37_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,37,21.546,99.090
spare_g37_mux_0_inv,INVx1_ASAP7_75t_L,mux,37,21.762,98.820
spare_g37_tielo_0,TIELOx1_ASAP7_75t_L,tielo,37,22.518,99.360
spare_g37_tielo_1,TIELOx1_ASAP7_75t_L,tielo,37,19.656,99.630
spare_g38_inv_0,INVx1_ASAP7_75t_L,inv,38,96.012,102.600
spare_g38_inv_1,INVx1_ASAP7_75t_L,inv,38,96.120,102.330
spare_g38_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,38,97.632,102.870
spare_g38_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,38,96.984,103.140
spare_g38_buf_0,BUFx2_ASAP7_75t_L,buf,38,97.362,102.600
spare_g38_nand2_0,NAND2x1_ASAP7_75t_L,nand2,38,97.632,102.600
spare_g38_nor2_0,NOR2x1_ASAP7_75t_L,nor2,38,96.498,103.140
spare_g38_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,38,95.796,103.680
spare_g38_oai22_0,OAI22x1_ASAP7_75t_L,oai22,38,96.228,103.680
spare_g38_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,38,97.632,103.410
spare_g38_mux_0_inv,INVx1_ASAP7_75t_L,mux,38,98.118,103.410
spare_g38_tielo_0,TIELOx1_ASAP7_75t_L,tielo,38,98.280,103.410
spare_g38_tielo_1,TIELOx1_ASAP7_75t_L,tielo,38,95.634,103.680
spare_g39_inv_0,INVx1_ASAP7_75t_L,inv,39,7.884,104.760
spare_g39_inv_1,INVx1_ASAP7_75t_L,inv,39,8.370,104.760
spare_g39_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,39,8.370,105.030
spare_g39_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,39,7.668,105.300
spare_g39_buf_0,BUFx2_ASAP7_75t_L,buf,39,9.720,105.030
spare_g39_nand2_0,NAND2x1_ASAP7_75t_L,nand2,39,9.612,104.490
spare_g39_nor2_0,NOR2x1_ASAP7_75t_L,nor2,39,8.046,104.760
spare_g39_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,39,8.370,105.840
spare_g39_oai22_0,OAI22x1_ASAP7_75t_L,oai22,39,9.018,104.760
spare_g39_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,39,9.558,104.220
spare_g39_mux_0_inv,INVx1_ASAP7_75t_L,mux,39,9.288,105.570
spare_g39_tielo_0,TIELOx1_ASAP7_75t_L,tielo,39,9.990,106.110
spare_g39_tielo_1,TIELOx1_ASAP7_75t_L,tielo,39,8.046,105.840
spare_g40_inv_0,INVx1_ASAP7_75t_L,inv,40,57.888,104.220
spare_g40_inv_1,INVx1_ASAP7_75t_L,inv,40,57.726,104.490
spare_g40_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,40,58.374,105.300
spare_g40_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,40,58.050,105.840
spare_g40_buf_0,BUFx2_ASAP7_75t_L,buf,40,59.292,104.220
spare_g40_nand2_0,NAND2x1_ASAP7_75t_L,nand2,40,59.562,104.220
spare_g40_nor2_0,NOR2x1_ASAP7_75t_L,nor2,40,57.888,104.490
spare_g40_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,40,57.618,105.840
spare_g40_oai22_0,OAI22x1_ASAP7_75t_L,oai22,40,59.724,105.570
spare_g40_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,40,59.562,105.840
spare_g40_mux_0_inv,INVx1_ASAP7_75t_L,mux,40,60.264,105.570
spare_g40_tielo_0,TIELOx1_ASAP7_75t_L,tielo,40,59.724,105.300
spare_g40_tielo_1,TIELOx1_ASAP7_75t_L,tielo,40,57.456,105.840
spare_g41_inv_0,INVx1_ASAP7_75t_L,inv,41,75.978,108.000
spare_g41_inv_1,INVx1_ASAP7_75t_L,inv,41,75.978,108.810
spare_g41_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,41,75.492,109.080
spare_g41_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,41,75.330,108.270
spare_g41_buf_0,BUFx2_ASAP7_75t_L,buf,41,77.490,108.810
spare_g41_nand2_0,NAND2x1_ASAP7_75t_L,nand2,41,77.706,109.080
spare_g41_nor2_0,NOR2x1_ASAP7_75t_L,nor2,41,76.626,109.620
spare_g41_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,41,75.978,109.890
spare_g41_oai22_0,OAI22x1_ASAP7_75t_L,oai22,41,77.004,109.350
spare_g41_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,41,77.544,109.350
spare_g41_mux_0_inv,INVx1_ASAP7_75t_L,mux,41,78.030,109.350
spare_g41_tielo_0,TIELOx1_ASAP7_75t_L,tielo,41,77.976,109.620
spare_g41_tielo_1,TIELOx1_ASAP7_75t_L,tielo,41,75.816,109.890
spare_g42_inv_0,INVx1_ASAP7_75t_L,inv,42,116.046,108.810
spare_g42_inv_1,INVx1_ASAP7_75t_L,inv,42,116.208,108.810
spare_g42_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,42,116.370,107.730
spare_g42_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,42,115.938,108.540
spare_g42_buf_0,BUFx2_ASAP7_75t_L,buf,42,117.504,109.620
spare_g42_nand2_0,NAND2x1_ASAP7_75t_L,nand2,42,117.828,108.810
spare_g42_nor2_0,NOR2x1_ASAP7_75t_L,nor2,42,116.046,109.350
spare_g42_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,42,116.370,109.620
spare_g42_oai22_0,OAI22x1_ASAP7_75t_L,oai22,42,116.964,109.620
spare_g42_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,42,117.612,109.080
spare_g42_mux_0_inv,INVx1_ASAP7_75t_L,mux,42,117.882,109.350
spare_g42_tielo_0,TIELOx1_ASAP7_75t_L,tielo,42,118.044,109.350
spare_g42_tielo_1,TIELOx1_ASAP7_75t_L,tielo,42,116.046,109.620
spare_g43_inv_0,INVx1_ASAP7_75t_L,inv,43,33.426,110.430
spare_g43_inv_1,INVx1_ASAP7_75t_L,inv,43,33.588,110.430
spare_g43_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,43,35.694,110.970
spare_g43_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,43,33.156,111.240
spare_g43_buf_0,BUFx2_ASAP7_75t_L,buf,43,35.100,110.970
spare_g43_nand2_0,NAND2x1_ASAP7_75t_L,nand2,43,35.748,111.240
spare_g43_nor2_0,NOR2x1_ASAP7_75t_L,nor2,43,33.912,112.050
spare_g43_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,43,33.534,110.970
spare_g43_oai22_0,OAI22x1_ASAP7_75t_L,oai22,43,34.776,112.320
spare_g43_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,43,35.478,111.780
spare_g43_mux_0_inv,INVx1_ASAP7_75t_L,mux,43,35.694,111.510
spare_g43_tielo_0,TIELOx1_ASAP7_75t_L,tielo,43,35.856,111.510
spare_g43_tielo_1,TIELOx1_ASAP7_75t_L,tielo,43,33.804,111.780
