name,cell,kind,group,x_um,y_um
spare_g0_inv_0,INVx1_ASAP7_75t_L,inv,0,12.042,4.320
spare_g0_inv_1,INVx1_ASAP7_75t_L,inv,0,12.204,4.320
spare_g0_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,0,11.934,5.130
spare_g0_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,0,12.042,5.670
spare_g0_buf_0,BUFx2_ASAP7_75t_L,buf,0,13.554,4.590
spare_g0_nand2_0,NAND2x1_ASAP7_75t_L,nand2,0,14.148,5.130
spare_g0_nor2_0,NOR2x1_ASAP7_75t_L,nor2,0,11.610,5.130
spare_g0_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,0,12.150,5.940
spare_g0_oai22_0,OAI22x1_ASAP7_75t_L,oai22,0,12.528,5.400
spare_g0_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,0,13.392,5.670
spare_g0_mux_0_inv,INVx1_ASAP7_75t_L,mux,0,13.608,5.940
spare_g0_tielo_0,TIELOx1_ASAP7_75t_L,tielo,0,13.770,5.940
spare_g0_tielo_1,TIELOx1_ASAP7_75t_L,tielo,0,11.880,5.670
spare_g1_inv_0,INVx1_ASAP7_75t_L,inv,1,111.888,6.480
spare_g1_inv_1,INVx1_ASAP7_75t_L,inv,1,112.374,6.210
spare_g1_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,1,112.374,6.750
spare_g1_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,1,112.050,6.480
spare_g1_buf_0,BUFx2_ASAP7_75t_L,buf,1,113.400,6.480
spare_g1_nand2_0,NAND2x1_ASAP7_75t_L,nand2,1,113.724,7.020
spare_g1_nor2_0,NOR2x1_ASAP7_75t_L,nor2,1,112.050,6.210
spare_g1_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,1,111.834,7.290
spare_g1_oai22_0,OAI22x1_ASAP7_75t_L,oai22,1,113.184,7.290
spare_g1_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,1,113.346,7.560
spare_g1_mux_0_inv,INVx1_ASAP7_75t_L,mux,1,113.832,7.290
spare_g1_tielo_0,TIELOx1_ASAP7_75t_L,tielo,1,113.994,7.290
spare_g1_tielo_1,TIELOx1_ASAP7_75t_L,tielo,1,111.672,7.290
spare_g2_inv_0,INVx1_ASAP7_75t_L,inv,2,137.754,6.750
spare_g2_inv_1,INVx1_ASAP7_75t_L,inv,2,138.132,6.210
spare_g2_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,2,138.294,6.210
spare_g2_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,2,138.024,6.480
spare_g2_buf_0,BUFx2_ASAP7_75t_L,buf,2,140.130,7.020
spare_g2_nand2_0,NAND2x1_ASAP7_75t_L,nand2,2,139.806,7.020
spare_g2_nor2_0,NOR2x1_ASAP7_75t_L,nor2,2,137.214,7.290
spare_g2_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,2,137.484,7.020
spare_g2_oai22_0,OAI22x1_ASAP7_75t_L,oai22,2,139.266,7.020
spare_g2_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,2,139.320,6.750
spare_g2_mux_0_inv,INVx1_ASAP7_75t_L,mux,2,139.806,6.750
spare_g2_tielo_0,TIELOx1_ASAP7_75t_L,tielo,2,140.400,7.020
spare_g2_tielo_1,TIELOx1_ASAP7_75t_L,tielo,2,137.754,7.830
spare_g3_inv_0,INVx1_ASAP7_75t_L,inv,3,63.612,8.370
spare_g3_inv_1,INVx1_ASAP7_75t_L,inv,3,63.774,8.370
spare_g3_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,3,64.368,8.640
spare_g3_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,3,65.502,8.910
spare_g3_buf_0,BUFx2_ASAP7_75t_L,buf,3,66.042,8.640
spare_g3_nand2_0,NAND2x1_ASAP7_75t_L,nand2,3,65.718,8.640
spare_g3_nor2_0,NOR2x1_ASAP7_75t_L,nor2,3,64.044,8.640
spare_g3_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,3,63.774,9.450
spare_g3_oai22_0,OAI22x1_ASAP7_75t_L,oai22,3,63.612,9.180
spare_g3_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,3,65.556,9.720
spare_g3_mux_0_inv,INVx1_ASAP7_75t_L,mux,3,66.204,9.720
spare_g3_tielo_0,TIELOx1_ASAP7_75t_L,tielo,3,66.042,9.720
spare_g3_tielo_1,TIELOx1_ASAP7_75t_L,tielo,3,64.044,9.720
spare_g4_inv_0,INVx1_ASAP7_75t_L,inv,4,83.700,8.640
spare_g4_inv_1,INVx1_ASAP7_75t_L,inv,4,84.186,8.370
spare_g4_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,4,85.644,8.910
spare_g4_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,4,84.024,8.640
spare_g4_buf_0,BUFx2_ASAP7_75t_L,buf,4,85.374,7.830
spare_g4_nand2_0,NAND2x1_ASAP7_75t_L,nand2,4,85.698,9.450
spare_g4_nor2_0,NOR2x1_ASAP7_75t_L,nor2,4,84.402,8.910
spare_g4_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,4,84.402,9.450
spare_g4_oai22_0,OAI22x1_ASAP7_75t_L,oai22,4,84.780,10.260
spare_g4_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,4,85.374,8.640
spare_g4_mux_0_inv,INVx1_ASAP7_75t_L,mux,4,86.022,9.450
spare_g4_tielo_0,TIELOx1_ASAP7_75t_L,tielo,4,86.184,9.450
spare_g4_tielo_1,TIELOx1_ASAP7_75t_L,tielo,4,83.484,9.450
spare_g5_inv_0,INVx1_ASAP7_75t_L,inv,5,45.522,10.800
spare_g5_inv_1,INVx1_ASAP7_75t_L,inv,5,46.170,10.800
spare_g5_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,5,46.440,10.530
spare_g5_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,5,46.872,11.610
spare_g5_buf_0,BUFx2_ASAP7_75t_L,buf,5,47.952,11.070
spare_g5_nand2_0,NAND2x1_ASAP7_75t_L,nand2,5,47.304,11.070
spare_g5_nor2_0,NOR2x1_ASAP7_75t_L,nor2,5,46.008,11.340
spare_g5_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,5,46.332,11.070
spare_g5_oai22_0,OAI22x1_ASAP7_75t_L,oai22,5,46.764,11.070
spare_g5_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,5,46.332,11.340
spare_g5_mux_0_inv,INVx1_ASAP7_75t_L,mux,5,47.790,12.150
spare_g5_tielo_0,TIELOx1_ASAP7_75t_L,tielo,5,48.222,11.610
spare_g5_tielo_1,TIELOx1_ASAP7_75t_L,tielo,5,46.008,11.610
spare_g6_inv_0,INVx1_ASAP7_75t_L,inv,6,27.378,12.420
spare_g6_inv_1,INVx1_ASAP7_75t_L,inv,6,27.540,12.420
spare_g6_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,6,27.810,12.960
spare_g6_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,6,27.594,12.150
spare_g6_buf_0,BUFx2_ASAP7_75t_L,buf,6,29.376,13.230
spare_g6_nand2_0,NAND2x1_ASAP7_75t_L,nand2,6,29.538,12.690
spare_g6_nor2_0,NOR2x1_ASAP7_75t_L,nor2,6,27.486,12.960
spare_g6_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,6,28.458,13.770
spare_g6_oai22_0,OAI22x1_ASAP7_75t_L,oai22,6,28.782,13.230
spare_g6_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,6,29.322,13.500
spare_g6_mux_0_inv,INVx1_ASAP7_75t_L,mux,6,29.808,13.500
spare_g6_tielo_0,TIELOx1_ASAP7_75t_L,tielo,6,30.024,13.230
spare_g6_tielo_1,TIELOx1_ASAP7_75t_L,tielo,6,27.972,13.770
spare_g7_inv_0,INVx1_ASAP7_75t_L,inv,7,124.200,14.040
spare_g7_inv_1,INVx1_ASAP7_75t_L,inv,7,124.362,14.040
spare_g7_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,7,123.336,15.390
spare_g7_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,7,123.660,14.580
spare_g7_buf_0,BUFx2_ASAP7_75t_L,buf,7,125.388,16.200
spare_g7_nand2_0,NAND2x1_ASAP7_75t_L,nand2,7,126.036,15.660
spare_g7_nor2_0,NOR2x1_ASAP7_75t_L,nor2,7,124.038,14.850
spare_g7_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,7,124.740,15.930
spare_g7_oai22_0,OAI22x1_ASAP7_75t_L,oai22,7,125.010,15.660
spare_g7_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,7,125.550,15.660
spare_g7_mux_0_inv,INVx1_ASAP7_75t_L,mux,7,126.036,15.390
spare_g7_tielo_0,TIELOx1_ASAP7_75t_L,tielo,7,125.928,15.120
spare_g7_tielo_1,TIELOx1_ASAP7_75t_L,tielo,7,124.632,15.660
spare_g8_inv_0,INVx1_ASAP7_75t_L,inv,8,7.776,16.740
spare_g8_inv_1,INVx1_ASAP7_75t_L,inv,8,7.938,16.740
spare_g8_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,8,8.046,15.930
spare_g8_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,8,9.558,17.010
spare_g8_buf_0,BUFx2_ASAP7_75t_L,buf,8,9.072,17.010
spare_g8_nand2_0,NAND2x1_ASAP7_75t_L,nand2,8,10.044,16.740
spare_g8_nor2_0,NOR2x1_ASAP7_75t_L,nor2,8,7.776,17.010
spare_g8_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,8,8.100,17.010
spare_g8_oai22_0,OAI22x1_ASAP7_75t_L,oai22,8,9.234,17.280
spare_g8_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,8,9.774,17.280
spare_g8_mux_0_inv,INVx1_ASAP7_75t_L,mux,8,10.260,17.280
spare_g8_tielo_0,TIELOx1_ASAP7_75t_L,tielo,8,9.990,17.550
spare_g8_tielo_1,TIELOx1_ASAP7_75t_L,tielo,8,7.884,17.820
spare_g9_inv_0,INVx1_ASAP7_75t_L,inv,9,97.794,18.630
spare_g9_inv_1,INVx1_ASAP7_75t_L,inv,9,97.632,18.630
spare_g9_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,9,99.306,18.360
spare_g9_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,9,98.118,18.630
spare_g9_buf_0,BUFx2_ASAP7_75t_L,buf,9,100.224,18.900
spare_g9_nand2_0,NAND2x1_ASAP7_75t_L,nand2,9,99.630,18.630
spare_g9_nor2_0,NOR2x1_ASAP7_75t_L,nor2,9,97.254,19.170
spare_g9_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,9,97.308,18.900
spare_g9_oai22_0,OAI22x1_ASAP7_75t_L,oai22,9,98.496,18.900
spare_g9_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,9,99.360,19.710
spare_g9_mux_0_inv,INVx1_ASAP7_75t_L,mux,9,100.008,19.170
spare_g9_tielo_0,TIELOx1_ASAP7_75t_L,tielo,9,100.170,19.170
spare_g9_tielo_1,TIELOx1_ASAP7_75t_L,tielo,9,97.848,19.980
spare_g10_inv_0,INVx1_ASAP7_75t_L,inv,10,65.988,24.840
spare_g10_inv_1,INVx1_ASAP7_75t_L,inv,10,66.150,24.840
spare_g10_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,10,66.744,24.300
spare_g10_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,10,66.150,23.760
spare_g10_buf_0,BUFx2_ASAP7_75t_L,buf,10,67.662,25.650
spare_g10_nand2_0,NAND2x1_ASAP7_75t_L,nand2,10,67.716,24.840
spare_g10_nor2_0,NOR2x1_ASAP7_75t_L,nor2,10,66.042,25.650
spare_g10_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,10,66.852,25.380
spare_g10_oai22_0,OAI22x1_ASAP7_75t_L,oai22,10,66.906,25.110
spare_g10_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,10,67.716,25.380
spare_g10_mux_0_inv,INVx1_ASAP7_75t_L,mux,10,67.932,25.650
spare_g10_tielo_0,TIELOx1_ASAP7_75t_L,tielo,10,68.202,25.380
spare_g10_tielo_1,TIELOx1_ASAP7_75t_L,tielo,10,66.366,25.650
spare_g11_inv_0,INVx1_ASAP7_75t_L,inv,11,142.020,24.300
spare_g11_inv_1,INVx1_ASAP7_75t_L,inv,11,142.560,24.840
spare_g11_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,11,141.048,23.760
spare_g11_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,11,142.020,24.030
spare_g11_buf_0,BUFx2_ASAP7_75t_L,buf,11,143.478,25.650
spare_g11_nand2_0,NAND2x1_ASAP7_75t_L,nand2,11,144.234,24.840
spare_g11_nor2_0,NOR2x1_ASAP7_75t_L,nor2,11,141.426,25.380
spare_g11_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,11,142.452,25.920
spare_g11_oai22_0,OAI22x1_ASAP7_75t_L,oai22,11,142.722,24.840
spare_g11_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,11,143.640,25.380
spare_g11_mux_0_inv,INVx1_ASAP7_75t_L,mux,11,144.126,25.380
spare_g11_tielo_0,TIELOx1_ASAP7_75t_L,tielo,11,144.072,25.650
spare_g11_tielo_1,TIELOx1_ASAP7_75t_L,tielo,11,142.128,25.380
spare_g12_inv_0,INVx1_ASAP7_75t_L,inv,12,34.020,28.620
spare_g12_inv_1,INVx1_ASAP7_75t_L,inv,12,34.182,28.620
spare_g12_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,12,34.344,28.620
spare_g12_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,12,34.020,29.430
spare_g12_buf_0,BUFx2_ASAP7_75t_L,buf,12,35.370,29.160
spare_g12_nand2_0,NAND2x1_ASAP7_75t_L,nand2,12,35.640,29.160
spare_g12_nor2_0,NOR2x1_ASAP7_75t_L,nor2,12,34.020,29.700
spare_g12_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,12,34.344,29.700
spare_g12_oai22_0,OAI22x1_ASAP7_75t_L,oai22,12,34.776,29.700
spare_g12_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,12,35.370,29.430
spare_g12_mux_0_inv,INVx1_ASAP7_75t_L,mux,12,35.802,29.700
spare_g12_tielo_0,TIELOx1_ASAP7_75t_L,tielo,12,35.964,29.430
spare_g12_tielo_1,TIELOx1_ASAP7_75t_L,tielo,12,33.858,29.700
spare_g13_inv_0,INVx1_ASAP7_75t_L,inv,13,7.614,31.320
spare_g13_inv_1,INVx1_ASAP7_75t_L,inv,13,8.316,31.320
spare_g13_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,13,9.450,30.510
spare_g13_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,13,6.804,30.780
spare_g13_buf_0,BUFx2_ASAP7_75t_L,buf,13,9.396,29.970
spare_g13_nand2_0,NAND2x1_ASAP7_75t_L,nand2,13,9.936,31.050
spare_g13_nor2_0,NOR2x1_ASAP7_75t_L,nor2,13,7.830,31.590
spare_g13_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,13,8.316,32.130
spare_g13_oai22_0,OAI22x1_ASAP7_75t_L,oai22,13,9.666,31.320
spare_g13_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,13,9.720,31.590
spare_g13_mux_0_inv,INVx1_ASAP7_75t_L,mux,13,10.368,31.320
spare_g13_tielo_0,TIELOx1_ASAP7_75t_L,tielo,13,10.206,31.320
spare_g13_tielo_1,TIELOx1_ASAP7_75t_L,tielo,13,7.668,31.590
spare_g14_inv_0,INVx1_ASAP7_75t_L,inv,14,112.050,32.400
spare_g14_inv_1,INVx1_ASAP7_75t_L,inv,14,112.212,32.130
spare_g14_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,14,112.374,31.590
spare_g14_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,14,112.050,31.860
spare_g14_buf_0,BUFx2_ASAP7_75t_L,buf,14,112.374,32.940
spare_g14_nand2_0,NAND2x1_ASAP7_75t_L,nand2,14,114.534,32.940
spare_g14_nor2_0,NOR2x1_ASAP7_75t_L,nor2,14,111.996,33.480
spare_g14_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,14,112.320,33.480
spare_g14_oai22_0,OAI22x1_ASAP7_75t_L,oai22,14,112.644,32.940
spare_g14_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,14,113.454,33.750
spare_g14_mux_0_inv,INVx1_ASAP7_75t_L,mux,14,113.724,33.210
spare_g14_tielo_0,TIELOx1_ASAP7_75t_L,tielo,14,113.994,33.750
spare_g14_tielo_1,TIELOx1_ASAP7_75t_L,tielo,14,111.834,33.480
spare_g15_inv_0,INVx1_ASAP7_75t_L,inv,15,86.454,36.720
spare_g15_inv_1,INVx1_ASAP7_75t_L,inv,15,86.454,36.450
spare_g15_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,15,86.346,34.560
spare_g15_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,15,86.022,36.990
spare_g15_buf_0,BUFx2_ASAP7_75t_L,buf,15,87.318,36.450
spare_g15_nand2_0,NAND2x1_ASAP7_75t_L,nand2,15,87.696,36.180
spare_g15_nor2_0,NOR2x1_ASAP7_75t_L,nor2,15,86.130,36.720
spare_g15_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,15,86.346,37.800
spare_g15_oai22_0,OAI22x1_ASAP7_75t_L,oai22,15,86.670,36.720
spare_g15_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,15,86.724,37.260
spare_g15_mux_0_inv,INVx1_ASAP7_75t_L,mux,15,88.776,36.990
spare_g15_tielo_0,TIELOx1_ASAP7_75t_L,tielo,15,89.046,37.260
spare_g15_tielo_1,TIELOx1_ASAP7_75t_L,tielo,15,86.184,37.800
spare_g16_inv_0,INVx1_ASAP7_75t_L,inv,16,125.874,36.720
spare_g16_inv_1,INVx1_ASAP7_75t_L,inv,16,125.712,36.720
spare_g16_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,16,126.360,36.180
spare_g16_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,16,126.036,36.720
spare_g16_buf_0,BUFx2_ASAP7_75t_L,buf,16,127.386,37.800
spare_g16_nand2_0,NAND2x1_ASAP7_75t_L,nand2,16,127.710,36.180
spare_g16_nor2_0,NOR2x1_ASAP7_75t_L,nor2,16,125.604,37.260
spare_g16_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,16,125.874,36.990
spare_g16_oai22_0,OAI22x1_ASAP7_75t_L,oai22,16,126.792,36.990
spare_g16_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,16,127.332,37.260
spare_g16_mux_0_inv,INVx1_ASAP7_75t_L,mux,16,127.818,37.260
spare_g16_tielo_0,TIELOx1_ASAP7_75t_L,tielo,16,128.304,37.530
spare_g16_tielo_1,TIELOx1_ASAP7_75t_L,tielo,16,125.658,37.800
spare_g17_inv_0,INVx1_ASAP7_75t_L,inv,17,60.318,40.230
spare_g17_inv_1,INVx1_ASAP7_75t_L,inv,17,60.426,40.770
spare_g17_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,17,61.938,40.500
spare_g17_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,17,59.184,39.420
spare_g17_buf_0,BUFx2_ASAP7_75t_L,buf,17,61.290,40.230
spare_g17_nand2_0,NAND2x1_ASAP7_75t_L,nand2,17,61.560,40.230
spare_g17_nor2_0,NOR2x1_ASAP7_75t_L,nor2,17,60.048,41.580
spare_g17_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,17,60.264,41.310
spare_g17_oai22_0,OAI22x1_ASAP7_75t_L,oai22,17,60.804,41.040
spare_g17_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,17,62.046,41.310
spare_g17_mux_0_inv,INVx1_ASAP7_75t_L,mux,17,62.262,41.850
spare_g17_tielo_0,TIELOx1_ASAP7_75t_L,tielo,17,62.100,41.850
spare_g17_tielo_1,TIELOx1_ASAP7_75t_L,tielo,17,59.886,41.580
spare_g18_inv_0,INVx1_ASAP7_75t_L,inv,18,139.428,40.770
spare_g18_inv_1,INVx1_ASAP7_75t_L,inv,18,140.508,40.500
spare_g18_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,18,140.616,39.150
spare_g18_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,18,139.590,40.770
spare_g18_buf_0,BUFx2_ASAP7_75t_L,buf,18,141.372,41.040
spare_g18_nand2_0,NAND2x1_ASAP7_75t_L,nand2,18,141.264,41.580
spare_g18_nor2_0,NOR2x1_ASAP7_75t_L,nor2,18,139.590,41.310
spare_g18_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,18,140.346,41.850
spare_g18_oai22_0,OAI22x1_ASAP7_75t_L,oai22,18,140.778,41.850
spare_g18_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,18,141.318,39.690
spare_g18_mux_0_inv,INVx1_ASAP7_75t_L,mux,18,141.912,41.580
spare_g18_tielo_0,TIELOx1_ASAP7_75t_L,tielo,18,142.938,41.310
spare_g18_tielo_1,TIELOx1_ASAP7_75t_L,tielo,18,140.022,42.120
spare_g19_inv_0,INVx1_ASAP7_75t_L,inv,19,8.208,44.280
spare_g19_inv_1,INVx1_ASAP7_75t_L,inv,19,8.586,44.820
spare_g19_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,19,7.614,44.550
spare_g19_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,19,6.426,45.360
spare_g19_buf_0,BUFx2_ASAP7_75t_L,buf,19,9.396,45.090
spare_g19_nand2_0,NAND2x1_ASAP7_75t_L,nand2,19,9.666,45.090
spare_g19_nor2_0,NOR2x1_ASAP7_75t_L,nor2,19,8.262,44.820
spare_g19_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,19,8.370,45.090
spare_g19_oai22_0,OAI22x1_ASAP7_75t_L,oai22,19,9.018,45.360
spare_g19_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,19,9.558,45.360
spare_g19_mux_0_inv,INVx1_ASAP7_75t_L,mux,19,9.828,45.630
spare_g19_tielo_0,TIELOx1_ASAP7_75t_L,tielo,19,9.990,45.090
spare_g19_tielo_1,TIELOx1_ASAP7_75t_L,tielo,19,8.208,45.090
spare_g20_inv_0,INVx1_ASAP7_75t_L,inv,20,34.560,46.440
spare_g20_inv_1,INVx1_ASAP7_75t_L,inv,20,34.398,46.440
spare_g20_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,20,35.802,46.710
spare_g20_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,20,35.046,48.060
spare_g20_buf_0,BUFx2_ASAP7_75t_L,buf,20,35.964,46.170
spare_g20_nand2_0,NAND2x1_ASAP7_75t_L,nand2,20,35.640,46.170
spare_g20_nor2_0,NOR2x1_ASAP7_75t_L,nor2,20,34.020,47.790
spare_g20_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,20,34.560,46.710
spare_g20_oai22_0,OAI22x1_ASAP7_75t_L,oai22,20,34.560,48.330
spare_g20_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,20,35.370,48.330
spare_g20_mux_0_inv,INVx1_ASAP7_75t_L,mux,20,36.072,47.790
spare_g20_tielo_0,TIELOx1_ASAP7_75t_L,tielo,20,36.072,47.250
spare_g20_tielo_1,TIELOx1_ASAP7_75t_L,tielo,20,33.642,47.520
spare_g21_inv_0,INVx1_ASAP7_75t_L,inv,21,100.224,51.030
spare_g21_inv_1,INVx1_ASAP7_75t_L,inv,21,100.386,51.030
spare_g21_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,21,100.602,50.490
spare_g21_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,21,99.954,51.300
spare_g21_buf_0,BUFx2_ASAP7_75t_L,buf,21,101.952,51.030
spare_g21_nand2_0,NAND2x1_ASAP7_75t_L,nand2,21,101.628,51.030
spare_g21_nor2_0,NOR2x1_ASAP7_75t_L,nor2,21,99.630,51.300
spare_g21_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,21,100.332,51.570
spare_g21_oai22_0,OAI22x1_ASAP7_75t_L,oai22,21,101.088,51.030
spare_g21_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,21,101.844,51.300
spare_g21_mux_0_inv,INVx1_ASAP7_75t_L,mux,21,102.114,51.570
spare_g21_tielo_0,TIELOx1_ASAP7_75t_L,tielo,21,102.222,51.030
spare_g21_tielo_1,TIELOx1_ASAP7_75t_L,tielo,21,100.062,51.570
spare_g22_inv_0,INVx1_ASAP7_75t_L,inv,22,72.036,54.270
spare_g22_inv_1,INVx1_ASAP7_75t_L,inv,22,71.604,54.810
spare_g22_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,22,72.306,55.890
spare_g22_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,22,71.442,55.350
spare_g22_buf_0,BUFx2_ASAP7_75t_L,buf,22,73.386,54.000
spare_g22_nand2_0,NAND2x1_ASAP7_75t_L,nand2,22,74.142,55.350
spare_g22_nor2_0,NOR2x1_ASAP7_75t_L,nor2,22,72.036,56.160
spare_g22_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,22,72.522,55.620
spare_g22_oai22_0,OAI22x1_ASAP7_75t_L,oai22,22,72.792,56.160
spare_g22_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,22,73.170,54.810
spare_g22_mux_0_inv,INVx1_ASAP7_75t_L,mux,22,74.466,55.350
spare_g22_tielo_0,TIELOx1_ASAP7_75t_L,tielo,22,73.818,55.080
spare_g22_tielo_1,TIELOx1_ASAP7_75t_L,tielo,22,71.874,56.160
spare_g23_inv_0,INVx1_ASAP7_75t_L,inv,23,117.936,58.860
spare_g23_inv_1,INVx1_ASAP7_75t_L,inv,23,118.260,58.860
spare_g23_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,23,118.098,57.510
spare_g23_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,23,119.286,58.860
spare_g23_buf_0,BUFx2_ASAP7_75t_L,buf,23,118.746,58.860
spare_g23_nand2_0,NAND2x1_ASAP7_75t_L,nand2,23,119.826,58.590
spare_g23_nor2_0,NOR2x1_ASAP7_75t_L,nor2,23,117.990,59.130
spare_g23_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,23,118.368,59.670
spare_g23_oai22_0,OAI22x1_ASAP7_75t_L,oai22,23,118.800,59.670
spare_g23_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,23,119.772,59.670
spare_g23_mux_0_inv,INVx1_ASAP7_75t_L,mux,23,120.258,59.670
spare_g23_tielo_0,TIELOx1_ASAP7_75t_L,tielo,23,120.096,59.940
spare_g23_tielo_1,TIELOx1_ASAP7_75t_L,tielo,23,117.666,59.940
spare_g24_inv_0,INVx1_ASAP7_75t_L,inv,24,7.938,60.480
spare_g24_inv_1,INVx1_ASAP7_75t_L,inv,24,7.884,60.750
spare_g24_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,24,8.532,59.130
spare_g24_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,24,8.046,62.640
spare_g24_buf_0,BUFx2_ASAP7_75t_L,buf,24,9.558,62.100
spare_g24_nand2_0,NAND2x1_ASAP7_75t_L,nand2,24,9.882,61.830
spare_g24_nor2_0,NOR2x1_ASAP7_75t_L,nor2,24,7.884,62.100
spare_g24_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,24,7.938,61.560
spare_g24_oai22_0,OAI22x1_ASAP7_75t_L,oai22,24,9.342,61.830
spare_g24_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,24,9.342,60.480
spare_g24_mux_0_inv,INVx1_ASAP7_75t_L,mux,24,10.314,61.560
spare_g24_tielo_0,TIELOx1_ASAP7_75t_L,tielo,24,10.152,61.560
spare_g24_tielo_1,TIELOx1_ASAP7_75t_L,tielo,24,7.776,61.560
spare_g25_inv_0,INVx1_ASAP7_75t_L,inv,25,34.020,62.370
spare_g25_inv_1,INVx1_ASAP7_75t_L,inv,25,34.182,62.370
spare_g25_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,25,33.804,62.640
spare_g25_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,25,34.020,63.450
spare_g25_buf_0,BUFx2_ASAP7_75t_L,buf,25,35.370,62.640
spare_g25_nand2_0,NAND2x1_ASAP7_75t_L,nand2,25,35.640,62.640
spare_g25_nor2_0,NOR2x1_ASAP7_75t_L,nor2,25,34.020,63.720
spare_g25_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,25,34.344,63.720
spare_g25_oai22_0,OAI22x1_ASAP7_75t_L,oai22,25,35.100,63.180
spare_g25_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,25,35.370,63.450
spare_g25_mux_0_inv,INVx1_ASAP7_75t_L,mux,25,35.802,63.180
spare_g25_tielo_0,TIELOx1_ASAP7_75t_L,tielo,25,35.964,63.180
spare_g25_tielo_1,TIELOx1_ASAP7_75t_L,tielo,25,33.858,63.450
spare_g26_inv_0,INVx1_ASAP7_75t_L,inv,26,59.994,66.690
spare_g26_inv_1,INVx1_ASAP7_75t_L,inv,26,60.156,66.690
spare_g26_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,26,60.372,66.960
spare_g26_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,26,60.048,65.610
spare_g26_buf_0,BUFx2_ASAP7_75t_L,buf,26,61.722,67.500
spare_g26_nand2_0,NAND2x1_ASAP7_75t_L,nand2,26,61.668,66.420
spare_g26_nor2_0,NOR2x1_ASAP7_75t_L,nor2,26,60.048,66.960
spare_g26_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,26,60.318,66.690
spare_g26_oai22_0,OAI22x1_ASAP7_75t_L,oai22,26,60.210,67.500
spare_g26_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,26,60.912,66.690
spare_g26_mux_0_inv,INVx1_ASAP7_75t_L,mux,26,61.722,66.690
spare_g26_tielo_0,TIELOx1_ASAP7_75t_L,tielo,26,61.776,66.960
spare_g26_tielo_1,TIELOx1_ASAP7_75t_L,tielo,26,60.048,67.500
spare_g27_inv_0,INVx1_ASAP7_75t_L,inv,27,89.748,66.690
spare_g27_inv_1,INVx1_ASAP7_75t_L,inv,27,89.586,66.690
spare_g27_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,27,89.910,66.690
spare_g27_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,27,89.964,66.960
spare_g27_buf_0,BUFx2_ASAP7_75t_L,buf,27,91.368,66.420
spare_g27_nand2_0,NAND2x1_ASAP7_75t_L,nand2,27,92.016,67.230
spare_g27_nor2_0,NOR2x1_ASAP7_75t_L,nor2,27,90.018,66.420
spare_g27_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,27,90.342,66.420
spare_g27_oai22_0,OAI22x1_ASAP7_75t_L,oai22,27,91.152,67.230
spare_g27_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,27,91.800,67.500
spare_g27_mux_0_inv,INVx1_ASAP7_75t_L,mux,27,91.692,67.230
spare_g27_tielo_0,TIELOx1_ASAP7_75t_L,tielo,27,92.016,67.770
spare_g27_tielo_1,TIELOx1_ASAP7_75t_L,tielo,27,90.234,67.500
spare_g28_inv_0,INVx1_ASAP7_75t_L,inv,28,74.034,76.680
spare_g28_inv_1,INVx1_ASAP7_75t_L,inv,28,74.196,76.680
spare_g28_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,28,74.358,77.220
spare_g28_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,28,74.466,78.030
spare_g28_buf_0,BUFx2_ASAP7_75t_L,buf,28,75.384,76.680
spare_g28_nand2_0,NAND2x1_ASAP7_75t_L,nand2,28,75.654,76.680
spare_g28_nor2_0,NOR2x1_ASAP7_75t_L,nor2,28,73.602,77.220
spare_g28_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,28,73.926,77.220
spare_g28_oai22_0,OAI22x1_ASAP7_75t_L,oai22,28,74.304,76.950
spare_g28_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,28,75.708,77.220
spare_g28_mux_0_inv,INVx1_ASAP7_75t_L,mux,28,76.356,77.220
spare_g28_tielo_0,TIELOx1_ASAP7_75t_L,tielo,28,76.194,77.220
spare_g28_tielo_1,TIELOx1_ASAP7_75t_L,tielo,28,74.034,76.950
spare_g29_inv_0,INVx1_ASAP7_75t_L,inv,29,104.220,78.840
spare_g29_inv_1,INVx1_ASAP7_75t_L,inv,29,104.490,79.110
spare_g29_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,29,104.868,79.380
spare_g29_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,29,104.112,79.920
spare_g29_buf_0,BUFx2_ASAP7_75t_L,buf,29,105.246,79.650
spare_g29_nand2_0,NAND2x1_ASAP7_75t_L,nand2,29,106.218,79.380
spare_g29_nor2_0,NOR2x1_ASAP7_75t_L,nor2,29,104.814,78.840
spare_g29_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,29,103.788,79.110
spare_g29_oai22_0,OAI22x1_ASAP7_75t_L,oai22,29,104.706,79.110
spare_g29_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,29,105.462,79.920
spare_g29_mux_0_inv,INVx1_ASAP7_75t_L,mux,29,105.624,79.650
spare_g29_tielo_0,TIELOx1_ASAP7_75t_L,tielo,29,106.056,79.110
spare_g29_tielo_1,TIELOx1_ASAP7_75t_L,tielo,29,104.004,80.190
spare_g30_inv_0,INVx1_ASAP7_75t_L,inv,30,122.526,78.840
spare_g30_inv_1,INVx1_ASAP7_75t_L,inv,30,122.688,78.840
spare_g30_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,30,122.796,77.490
spare_g30_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,30,122.418,79.650
spare_g30_buf_0,BUFx2_ASAP7_75t_L,buf,30,123.444,79.110
spare_g30_nand2_0,NAND2x1_ASAP7_75t_L,nand2,30,123.984,78.570
spare_g30_nor2_0,NOR2x1_ASAP7_75t_L,nor2,30,122.040,79.920
spare_g30_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,30,122.526,79.380
spare_g30_oai22_0,OAI22x1_ASAP7_75t_L,oai22,30,122.526,80.460
spare_g30_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,30,124.308,79.380
spare_g30_mux_0_inv,INVx1_ASAP7_75t_L,mux,30,123.822,79.650
spare_g30_tielo_0,TIELOx1_ASAP7_75t_L,tielo,30,123.984,79.920
spare_g30_tielo_1,TIELOx1_ASAP7_75t_L,tielo,30,121.878,79.920
spare_g31_inv_0,INVx1_ASAP7_75t_L,inv,31,7.830,80.460
spare_g31_inv_1,INVx1_ASAP7_75t_L,inv,31,8.262,80.730
spare_g31_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,31,8.208,79.920
spare_g31_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,31,7.560,82.350
spare_g31_buf_0,BUFx2_ASAP7_75t_L,buf,31,9.828,80.730
spare_g31_nand2_0,NAND2x1_ASAP7_75t_L,nand2,31,9.666,80.460
spare_g31_nor2_0,NOR2x1_ASAP7_75t_L,nor2,31,7.992,80.460
spare_g31_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,31,8.370,80.190
spare_g31_oai22_0,OAI22x1_ASAP7_75t_L,oai22,31,9.288,80.730
spare_g31_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,31,9.288,81.270
spare_g31_mux_0_inv,INVx1_ASAP7_75t_L,mux,31,9.558,81.810
spare_g31_tielo_0,TIELOx1_ASAP7_75t_L,tielo,31,10.530,81.270
spare_g31_tielo_1,TIELOx1_ASAP7_75t_L,tielo,31,7.830,81.810
spare_g32_inv_0,INVx1_ASAP7_75t_L,inv,32,31.590,81.270
spare_g32_inv_1,INVx1_ASAP7_75t_L,inv,32,31.752,81.270
spare_g32_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,32,31.860,81.540
spare_g32_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,32,30.726,81.810
spare_g32_buf_0,BUFx2_ASAP7_75t_L,buf,32,33.372,79.920
spare_g32_nand2_0,NAND2x1_ASAP7_75t_L,nand2,32,34.074,81.000
spare_g32_nor2_0,NOR2x1_ASAP7_75t_L,nor2,32,31.860,81.000
spare_g32_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,32,31.428,81.540
spare_g32_oai22_0,OAI22x1_ASAP7_75t_L,oai22,32,32.778,80.730
spare_g32_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,32,33.966,81.540
spare_g32_mux_0_inv,INVx1_ASAP7_75t_L,mux,32,33.804,82.080
spare_g32_tielo_0,TIELOx1_ASAP7_75t_L,tielo,32,34.452,81.540
spare_g32_tielo_1,TIELOx1_ASAP7_75t_L,tielo,32,31.266,81.540
spare_g33_inv_0,INVx1_ASAP7_75t_L,inv,33,61.722,89.100
spare_g33_inv_1,INVx1_ASAP7_75t_L,inv,33,62.370,88.290
spare_g33_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,33,61.182,86.940
spare_g33_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,33,63.828,90.450
spare_g33_buf_0,BUFx2_ASAP7_75t_L,buf,33,63.342,88.560
spare_g33_nand2_0,NAND2x1_ASAP7_75t_L,nand2,33,63.666,88.830
spare_g33_nor2_0,NOR2x1_ASAP7_75t_L,nor2,33,61.884,89.100
spare_g33_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,33,62.316,88.830
spare_g33_oai22_0,OAI22x1_ASAP7_75t_L,oai22,33,63.072,90.180
spare_g33_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,33,63.774,89.100
spare_g33_mux_0_inv,INVx1_ASAP7_75t_L,mux,33,63.612,89.370
spare_g33_tielo_0,TIELOx1_ASAP7_75t_L,tielo,33,63.990,89.640
spare_g33_tielo_1,TIELOx1_ASAP7_75t_L,tielo,33,62.154,89.640
spare_g34_inv_0,INVx1_ASAP7_75t_L,inv,34,82.134,90.450
spare_g34_inv_1,INVx1_ASAP7_75t_L,inv,34,82.296,90.450
spare_g34_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,34,82.188,88.020
spare_g34_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,34,81.162,89.370
spare_g34_buf_0,BUFx2_ASAP7_75t_L,buf,34,82.998,90.990
spare_g34_nand2_0,NAND2x1_ASAP7_75t_L,nand2,34,83.484,90.720
spare_g34_nor2_0,NOR2x1_ASAP7_75t_L,nor2,34,81.810,91.260
spare_g34_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,34,82.350,91.260
spare_g34_oai22_0,OAI22x1_ASAP7_75t_L,oai22,34,82.782,91.260
spare_g34_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,34,83.160,91.530
spare_g34_mux_0_inv,INVx1_ASAP7_75t_L,mux,34,83.808,91.260
spare_g34_tielo_0,TIELOx1_ASAP7_75t_L,tielo,34,83.970,91.260
spare_g34_tielo_1,TIELOx1_ASAP7_75t_L,tielo,34,82.026,91.800
spare_g35_inv_0,INVx1_ASAP7_75t_L,inv,35,41.904,94.500
spare_g35_inv_1,INVx1_ASAP7_75t_L,inv,35,42.228,94.770
spare_g35_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,35,40.500,95.040
spare_g35_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,35,39.150,95.040
spare_g35_buf_0,BUFx2_ASAP7_75t_L,buf,35,43.092,95.040
spare_g35_nand2_0,NAND2x1_ASAP7_75t_L,nand2,35,43.632,94.770
spare_g35_nor2_0,NOR2x1_ASAP7_75t_L,nor2,35,41.796,95.850
spare_g35_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,35,41.958,95.580
spare_g35_oai22_0,OAI22x1_ASAP7_75t_L,oai22,35,43.146,94.500
spare_g35_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,35,43.686,95.310
spare_g35_mux_0_inv,INVx1_ASAP7_75t_L,mux,35,43.848,96.120
spare_g35_tielo_0,TIELOx1_ASAP7_75t_L,tielo,35,43.956,95.850
spare_g35_tielo_1,TIELOx1_ASAP7_75t_L,tielo,35,41.796,95.580
spare_g36_inv_0,INVx1_ASAP7_75t_L,inv,36,118.152,95.040
spare_g36_inv_1,INVx1_ASAP7_75t_L,inv,36,118.206,93.960
spare_g36_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,36,118.368,93.960
spare_g36_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,36,118.044,95.850
spare_g36_buf_0,BUFx2_ASAP7_75t_L,buf,36,119.448,95.580
spare_g36_nand2_0,NAND2x1_ASAP7_75t_L,nand2,36,120.204,95.040
spare_g36_nor2_0,NOR2x1_ASAP7_75t_L,nor2,36,118.044,94.230
spare_g36_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,36,118.368,94.230
spare_g36_oai22_0,OAI22x1_ASAP7_75t_L,oai22,36,118.854,95.040
spare_g36_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,36,119.394,95.040
spare_g36_mux_0_inv,INVx1_ASAP7_75t_L,mux,36,120.042,95.580
spare_g36_tielo_0,TIELOx1_ASAP7_75t_L,tielo,36,120.204,95.580
spare_g36_tielo_1,TIELOx1_ASAP7_75t_L,tielo,36,118.044,96.120
spare_g37_inv_0,INVx1_ASAP7_75t_L,inv,37,19.926,99.090
spare_g37_inv_1,INVx1_ASAP7_75t_L,inv,37,20.196,98.280
spare_g37_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,37,20.736,99.630
spare_g37_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,37,19.548,99.360
spare_g37_buf_0,BUFx2_ASAP7_75t_L,buf,37,21.114,99.090
spare_g37_nand2_0,NAND2x1_ASAP7_75t_L,nand2,37,22.194,99.090
spare_g37_nor2_0,NOR2x1_ASAP7_75t_L,nor2,37,19.872,99.630
spare_g37_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,37,20.250,99.090
spare_g37_oai22_0,OAI22x1_ASAP7_75t_L,oai22,37,20.736,99.900
spare_g37_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,37,21.708,99.090
spare_g37_mux_0_inv,INVx1_ASAP7_75t_L,mux,37,22.410,99.360
spare_g37_tielo_0,TIELOx1_ASAP7_75t_L,tielo,37,22.248,99.360
spare_g37_tielo_1,TIELOx1_ASAP7_75t_L,tielo,37,19.710,99.630
spare_g38_inv_0,INVx1_ASAP7_75t_L,inv,38,96.012,102.330
spare_g38_inv_1,INVx1_ASAP7_75t_L,inv,38,96.174,102.330
spare_g38_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,38,96.822,103.140
spare_g38_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,38,96.012,103.680
spare_g38_buf_0,BUFx2_ASAP7_75t_L,buf,38,97.578,104.220
spare_g38_nand2_0,NAND2x1_ASAP7_75t_L,nand2,38,97.308,103.410
spare_g38_nor2_0,NOR2x1_ASAP7_75t_L,nor2,38,95.850,102.600
spare_g38_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,38,96.768,102.870
spare_g38_oai22_0,OAI22x1_ASAP7_75t_L,oai22,38,96.768,103.410
spare_g38_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,38,97.362,103.680
spare_g38_mux_0_inv,INVx1_ASAP7_75t_L,mux,38,97.848,103.680
spare_g38_tielo_0,TIELOx1_ASAP7_75t_L,tielo,38,98.388,103.410
spare_g38_tielo_1,TIELOx1_ASAP7_75t_L,tielo,38,95.850,103.680
spare_g39_inv_0,INVx1_ASAP7_75t_L,inv,39,8.532,105.030
spare_g39_inv_1,INVx1_ASAP7_75t_L,inv,39,8.532,104.490
spare_g39_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,39,8.478,104.760
spare_g39_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,39,8.046,105.300
spare_g39_buf_0,BUFx2_ASAP7_75t_L,buf,39,9.828,104.760
spare_g39_nand2_0,NAND2x1_ASAP7_75t_L,nand2,39,9.450,105.030
spare_g39_nor2_0,NOR2x1_ASAP7_75t_L,nor2,39,7.938,105.570
spare_g39_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,39,8.370,105.840
spare_g39_oai22_0,OAI22x1_ASAP7_75t_L,oai22,39,8.802,105.030
spare_g39_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,39,9.612,105.300
spare_g39_mux_0_inv,INVx1_ASAP7_75t_L,mux,39,9.936,105.840
spare_g39_tielo_0,TIELOx1_ASAP7_75t_L,tielo,39,10.098,105.300
spare_g39_tielo_1,TIELOx1_ASAP7_75t_L,tielo,39,8.046,105.840
spare_g40_inv_0,INVx1_ASAP7_75t_L,inv,40,57.456,104.760
spare_g40_inv_1,INVx1_ASAP7_75t_L,inv,40,58.050,105.030
spare_g40_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,40,57.618,104.760
spare_g40_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,40,58.050,105.840
spare_g40_buf_0,BUFx2_ASAP7_75t_L,buf,40,59.508,104.760
spare_g40_nand2_0,NAND2x1_ASAP7_75t_L,nand2,40,59.670,105.030
spare_g40_nor2_0,NOR2x1_ASAP7_75t_L,nor2,40,58.266,105.300
spare_g40_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,40,58.374,106.110
spare_g40_oai22_0,OAI22x1_ASAP7_75t_L,oai22,40,59.076,105.300
spare_g40_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,40,59.616,105.300
spare_g40_mux_0_inv,INVx1_ASAP7_75t_L,mux,40,59.832,105.570
spare_g40_tielo_0,TIELOx1_ASAP7_75t_L,tielo,40,60.102,105.300
spare_g40_tielo_1,TIELOx1_ASAP7_75t_L,tielo,40,57.996,105.570
spare_g41_inv_0,INVx1_ASAP7_75t_L,inv,41,76.356,108.810
spare_g41_inv_1,INVx1_ASAP7_75t_L,inv,41,76.194,108.810
spare_g41_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,41,76.518,108.270
spare_g41_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,41,75.114,109.620
spare_g41_buf_0,BUFx2_ASAP7_75t_L,buf,41,77.382,109.890
spare_g41_nand2_0,NAND2x1_ASAP7_75t_L,nand2,41,77.922,109.080
spare_g41_nor2_0,NOR2x1_ASAP7_75t_L,nor2,41,76.464,109.350
spare_g41_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,41,76.788,109.890
spare_g41_oai22_0,OAI22x1_ASAP7_75t_L,oai22,41,76.788,109.350
spare_g41_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,41,77.706,109.620
spare_g41_mux_0_inv,INVx1_ASAP7_75t_L,mux,41,77.976,109.350
spare_g41_tielo_0,TIELOx1_ASAP7_75t_L,tielo,41,78.192,109.620
spare_g41_tielo_1,TIELOx1_ASAP7_75t_L,tielo,41,76.410,109.890
spare_g42_inv_0,INVx1_ASAP7_75t_L,inv,42,116.262,108.810
spare_g42_inv_1,INVx1_ASAP7_75t_L,inv,42,116.424,109.080
spare_g42_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,42,115.560,108.540
spare_g42_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,42,116.856,109.080
spare_g42_buf_0,BUFx2_ASAP7_75t_L,buf,42,117.558,108.270
spare_g42_nand2_0,NAND2x1_ASAP7_75t_L,nand2,42,117.936,108.810
spare_g42_nor2_0,NOR2x1_ASAP7_75t_L,nor2,42,115.560,109.620
spare_g42_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,42,115.668,108.810
spare_g42_oai22_0,OAI22x1_ASAP7_75t_L,oai22,42,116.532,108.810
spare_g42_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,42,117.234,109.620
spare_g42_mux_0_inv,INVx1_ASAP7_75t_L,mux,42,118.368,109.350
spare_g42_tielo_0,TIELOx1_ASAP7_75t_L,tielo,42,118.530,109.350
spare_g42_tielo_1,TIELOx1_ASAP7_75t_L,tielo,42,116.154,109.890
spare_g43_inv_0,INVx1_ASAP7_75t_L,inv,43,34.020,110.700
spare_g43_inv_1,INVx1_ASAP7_75t_L,inv,43,34.182,110.700
spare_g43_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,43,34.344,110.700
spare_g43_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,43,34.020,111.240
spare_g43_buf_0,BUFx2_ASAP7_75t_L,buf,43,35.370,110.430
spare_g43_nand2_0,NAND2x1_ASAP7_75t_L,nand2,43,35.694,110.700
spare_g43_nor2_0,NOR2x1_ASAP7_75t_L,nor2,43,33.858,111.510
spare_g43_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,43,33.588,111.240
spare_g43_oai22_0,OAI22x1_ASAP7_75t_L,oai22,43,35.370,111.240
spare_g43_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,43,35.910,111.240
spare_g43_mux_0_inv,INVx1_ASAP7_75t_L,mux,43,35.964,111.510
spare_g43_tielo_0,TIELOx1_ASAP7_75t_L,tielo,43,35.964,110.970
spare_g43_tielo_1,TIELOx1_ASAP7_75t_L,tielo,43,33.696,111.510
