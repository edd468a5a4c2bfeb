name,cell,kind,group,x_um,y_um,used_for
spare_g0_inv_0,INVx1_ASAP7_75t_L,inv,0,11.664,4.590,
spare_g0_inv_1,INVx1_ASAP7_75t_L,inv,0,11.772,4.860,
spare_g0_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,0,12.366,4.860,
spare_g0_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,0,10.530,5.670,
spare_g0_buf_0,BUFx2_ASAP7_75t_L,buf,0,13.392,4.590,
spare_g0_nand2_0,NAND2x1_ASAP7_75t_L,nand2,0,13.716,4.860,
spare_g0_nor2_0,NOR2x1_ASAP7_75t_L,nor2,0,11.934,5.400,
spare_g0_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,0,11.934,4.860,
spare_g0_oai22_0,OAI22x1_ASAP7_75t_L,oai22,0,12.690,5.940,
spare_g0_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,0,13.608,5.400,
spare_g0_mux_0_inv,INVx1_ASAP7_75t_L,mux,0,14.256,5.400,
spare_g0_tielo_0,TIELOx1_ASAP7_75t_L,tielo,0,14.094,5.400,
spare_g0_tielo_1,TIELOx1_ASAP7_75t_L,tielo,0,11.934,5.940,
spare_g1_inv_0,INVx1_ASAP7_75t_L,inv,1,111.888,6.750,
spare_g1_inv_1,INVx1_ASAP7_75t_L,inv,1,112.374,6.750,
spare_g1_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,1,112.374,6.210,
spare_g1_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,1,112.050,6.480,
spare_g1_buf_0,BUFx2_ASAP7_75t_L,buf,1,112.752,7.020,
spare_g1_nand2_0,NAND2x1_ASAP7_75t_L,nand2,1,114.372,7.020,
spare_g1_nor2_0,NOR2x1_ASAP7_75t_L,nor2,1,112.050,6.750,
spare_g1_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,1,111.996,7.290,
spare_g1_oai22_0,OAI22x1_ASAP7_75t_L,oai22,1,112.644,7.560,
spare_g1_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,1,113.778,7.290,
spare_g1_mux_0_inv,INVx1_ASAP7_75t_L,mux,1,113.940,7.560,
spare_g1_tielo_0,TIELOx1_ASAP7_75t_L,tielo,1,114.264,7.290,
spare_g1_tielo_1,TIELOx1_ASAP7_75t_L,tielo,1,111.834,7.290,
spare_g2_inv_0,INVx1_ASAP7_75t_L,inv,2,137.646,6.750,
spare_g2_inv_1,INVx1_ASAP7_75t_L,inv,2,138.186,7.290,
spare_g2_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,2,139.482,6.750,
spare_g2_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,2,138.942,6.480,
spare_g2_buf_0,BUFx2_ASAP7_75t_L,buf,2,138.780,7.290,
spare_g2_nand2_0,NAND2x1_ASAP7_75t_L,nand2,2,140.184,7.020,
spare_g2_nor2_0,NOR2x1_ASAP7_75t_L,nor2,2,138.024,7.020,
spare_g2_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,2,138.348,7.290,
spare_g2_oai22_0,OAI22x1_ASAP7_75t_L,oai22,2,138.780,7.560,
spare_g2_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,2,139.320,7.830,
spare_g2_mux_0_inv,INVx1_ASAP7_75t_L,mux,2,139.806,7.830,
spare_g2_tielo_0,TIELOx1_ASAP7_75t_L,tielo,2,139.968,7.830,
spare_g2_tielo_1,TIELOx1_ASAP7_75t_L,tielo,2,137.754,7.560,
spare_g3_inv_0,INVx1_ASAP7_75t_L,inv,3,63.774,8.370,
spare_g3_inv_1,INVx1_ASAP7_75t_L,inv,3,64.098,8.370,
spare_g3_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,3,64.368,9.720,
spare_g3_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,3,63.018,9.720,
spare_g3_buf_0,BUFx2_ASAP7_75t_L,buf,3,65.070,9.180,
spare_g3_nand2_0,NAND2x1_ASAP7_75t_L,nand2,3,65.826,8.910,
spare_g3_nor2_0,NOR2x1_ASAP7_75t_L,nor2,3,63.720,9.450,
spare_g3_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,3,64.044,9.450,
spare_g3_oai22_0,OAI22x1_ASAP7_75t_L,oai22,3,64.800,8.370,
spare_g3_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,3,65.718,9.720,
spare_g3_mux_0_inv,INVx1_ASAP7_75t_L,mux,3,66.204,9.180,
spare_g3_tielo_0,TIELOx1_ASAP7_75t_L,tielo,3,66.042,9.180,
spare_g3_tielo_1,TIELOx1_ASAP7_75t_L,tielo,3,63.558,9.450,
spare_g4_inv_0,INVx1_ASAP7_75t_L,inv,4,84.024,8.640,
spare_g4_inv_1,INVx1_ASAP7_75t_L,inv,4,83.970,8.100,
spare_g4_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,4,85.860,8.370,
spare_g4_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,4,84.186,7.560,
spare_g4_buf_0,BUFx2_ASAP7_75t_L,buf,4,85.752,8.640,
spare_g4_nand2_0,NAND2x1_ASAP7_75t_L,nand2,4,85.536,9.180,
spare_g4_nor2_0,NOR2x1_ASAP7_75t_L,nor2,4,83.322,9.180,
spare_g4_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,4,84.186,8.910,
spare_g4_oai22_0,OAI22x1_ASAP7_75t_L,oai22,4,85.536,8.910,
spare_g4_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,4,86.076,8.910,
spare_g4_mux_0_inv,INVx1_ASAP7_75t_L,mux,4,86.400,9.180,
spare_g4_tielo_0,TIELOx1_ASAP7_75t_L,tielo,4,86.022,8.640,
spare_g4_tielo_1,TIELOx1_ASAP7_75t_L,tielo,4,83.592,9.450,
spare_g5_inv_0,INVx1_ASAP7_75t_L,inv,5,45.468,10.800,
spare_g5_inv_1,INVx1_ASAP7_75t_L,inv,5,46.764,10.800,
spare_g5_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,5,45.738,10.530,
spare_g5_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,5,47.304,10.530,
spare_g5_buf_0,BUFx2_ASAP7_75t_L,buf,5,48.276,10.800,
spare_g5_nand2_0,NAND2x1_ASAP7_75t_L,nand2,5,48.438,11.070,
spare_g5_nor2_0,NOR2x1_ASAP7_75t_L,nor2,5,45.846,11.340,
spare_g5_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,5,46.332,10.800,
spare_g5_oai22_0,OAI22x1_ASAP7_75t_L,oai22,5,46.170,11.340,
spare_g5_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,5,47.628,11.070,
spare_g5_mux_0_inv,INVx1_ASAP7_75t_L,mux,5,48.276,11.880,
spare_g5_tielo_0,TIELOx1_ASAP7_75t_L,tielo,5,48.114,11.880,
spare_g5_tielo_1,TIELOx1_ASAP7_75t_L,tielo,5,46.008,11.610,
spare_g6_inv_0,INVx1_ASAP7_75t_L,inv,6,27.378,12.690,
spare_g6_inv_1,INVx1_ASAP7_75t_L,inv,6,27.540,12.690,
spare_g6_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,6,28.404,14.310,
spare_g6_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,6,28.620,10.260,
spare_g6_buf_0,BUFx2_ASAP7_75t_L,buf,6,30.078,12.420,
spare_g6_nand2_0,NAND2x1_ASAP7_75t_L,nand2,6,29.754,12.420,
spare_g6_nor2_0,NOR2x1_ASAP7_75t_L,nor2,6,27.216,13.230,
spare_g6_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,6,27.648,13.500,
spare_g6_oai22_0,OAI22x1_ASAP7_75t_L,oai22,6,28.512,14.040,
spare_g6_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,6,29.322,12.150,
spare_g6_mux_0_inv,INVx1_ASAP7_75t_L,mux,6,30.078,13.770,
spare_g6_tielo_0,TIELOx1_ASAP7_75t_L,tielo,6,30.240,12.960,
spare_g6_tielo_1,TIELOx1_ASAP7_75t_L,tielo,6,28.134,13.230,
spare_g7_inv_0,INVx1_ASAP7_75t_L,inv,7,123.876,14.850,
spare_g7_inv_1,INVx1_ASAP7_75t_L,inv,7,123.714,14.850,
spare_g7_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,7,124.848,14.040,
spare_g7_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,7,124.848,14.580,
spare_g7_buf_0,BUFx2_ASAP7_75t_L,buf,7,125.820,15.660,
spare_g7_nand2_0,NAND2x1_ASAP7_75t_L,nand2,7,125.874,15.390,
spare_g7_nor2_0,NOR2x1_ASAP7_75t_L,nor2,7,123.822,15.660,
spare_g7_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,7,124.038,14.850,
spare_g7_oai22_0,OAI22x1_ASAP7_75t_L,oai22,7,124.470,14.850,
spare_g7_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,7,125.334,14.850,
spare_g7_mux_0_inv,INVx1_ASAP7_75t_L,mux,7,125.820,14.850,
spare_g7_tielo_0,TIELOx1_ASAP7_75t_L,tielo,7,126.090,15.660,
spare_g7_tielo_1,TIELOx1_ASAP7_75t_L,tielo,7,124.038,15.930,
spare_g8_inv_0,INVx1_ASAP7_75t_L,inv,8,8.046,16.470,
spare_g8_inv_1,INVx1_ASAP7_75t_L,inv,8,8.046,16.740,
spare_g8_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,8,8.154,17.280,
spare_g8_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,8,7.290,17.010,
spare_g8_buf_0,BUFx2_ASAP7_75t_L,buf,8,9.072,16.470,
spare_g8_nand2_0,NAND2x1_ASAP7_75t_L,nand2,8,10.800,17.010,
spare_g8_nor2_0,NOR2x1_ASAP7_75t_L,nor2,8,7.830,17.280,
spare_g8_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,8,8.046,17.550,
spare_g8_oai22_0,OAI22x1_ASAP7_75t_L,oai22,8,8.964,17.010,
spare_g8_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,8,9.342,16.470,
spare_g8_mux_0_inv,INVx1_ASAP7_75t_L,mux,8,10.206,17.820,
spare_g8_tielo_0,TIELOx1_ASAP7_75t_L,tielo,8,10.314,17.550,
spare_g8_tielo_1,TIELOx1_ASAP7_75t_L,tielo,8,7.614,17.550,
spare_g9_inv_0,INVx1_ASAP7_75t_L,inv,9,97.848,18.360,
spare_g9_inv_1,INVx1_ASAP7_75t_L,inv,9,98.172,18.090,
spare_g9_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,9,98.334,18.090,
spare_g9_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,9,98.010,18.360,
spare_g9_buf_0,BUFx2_ASAP7_75t_L,buf,9,99.090,19.170,
spare_g9_nand2_0,NAND2x1_ASAP7_75t_L,nand2,9,99.684,18.090,
spare_g9_nor2_0,NOR2x1_ASAP7_75t_L,nor2,9,97.470,19.170,
spare_g9_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,9,97.794,19.170,
spare_g9_oai22_0,OAI22x1_ASAP7_75t_L,oai22,9,98.226,19.170,
spare_g9_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,9,99.198,19.980,
spare_g9_mux_0_inv,INVx1_ASAP7_75t_L,mux,9,99.576,19.170,
spare_g9_tielo_0,TIELOx1_ASAP7_75t_L,tielo,9,100.278,19.170,
spare_g9_tielo_1,TIELOx1_ASAP7_75t_L,tielo,9,97.902,19.710,
spare_g10_inv_0,INVx1_ASAP7_75t_L,inv,10,65.988,24.300,
spare_g10_inv_1,INVx1_ASAP7_75t_L,inv,10,66.150,24.300,
spare_g10_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,10,66.798,25.650,
spare_g10_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,10,66.042,26.730,
spare_g10_buf_0,BUFx2_ASAP7_75t_L,buf,10,67.878,25.920,
spare_g10_nand2_0,NAND2x1_ASAP7_75t_L,nand2,10,68.256,25.380,
spare_g10_nor2_0,NOR2x1_ASAP7_75t_L,nor2,10,65.718,25.380,
spare_g10_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,10,66.042,25.380,
spare_g10_oai22_0,OAI22x1_ASAP7_75t_L,oai22,10,66.474,24.840,
spare_g10_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,10,67.770,25.380,
spare_g10_mux_0_inv,INVx1_ASAP7_75t_L,mux,10,68.310,25.650,
spare_g10_tielo_0,TIELOx1_ASAP7_75t_L,tielo,10,68.148,25.650,
spare_g10_tielo_1,TIELOx1_ASAP7_75t_L,tielo,10,66.150,25.920,
spare_g11_inv_0,INVx1_ASAP7_75t_L,inv,11,142.020,24.840,
spare_g11_inv_1,INVx1_ASAP7_75t_L,inv,11,142.290,24.300,
spare_g11_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,11,143.370,24.840,
spare_g11_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,11,143.100,25.110,
spare_g11_buf_0,BUFx2_ASAP7_75t_L,buf,11,143.424,24.300,
spare_g11_nand2_0,NAND2x1_ASAP7_75t_L,nand2,11,143.640,24.570,
spare_g11_nor2_0,NOR2x1_ASAP7_75t_L,nor2,11,141.912,25.920,
spare_g11_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,11,142.074,25.380,
spare_g11_oai22_0,OAI22x1_ASAP7_75t_L,oai22,11,143.208,25.380,
spare_g11_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,11,143.748,25.380,
spare_g11_mux_0_inv,INVx1_ASAP7_75t_L,mux,11,143.964,25.650,
spare_g11_tielo_0,TIELOx1_ASAP7_75t_L,tielo,11,144.234,25.380,
spare_g11_tielo_1,TIELOx1_ASAP7_75t_L,tielo,11,141.966,25.650,
spare_g12_inv_0,INVx1_ASAP7_75t_L,inv,12,33.804,29.160,
spare_g12_inv_1,INVx1_ASAP7_75t_L,inv,12,34.182,28.350,
spare_g12_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,12,34.398,28.890,
spare_g12_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,12,34.020,30.240,
spare_g12_buf_0,BUFx2_ASAP7_75t_L,buf,12,36.072,28.890,
spare_g12_nand2_0,NAND2x1_ASAP7_75t_L,nand2,12,35.748,28.890,
spare_g12_nor2_0,NOR2x1_ASAP7_75t_L,nor2,12,34.236,29.430,
spare_g12_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,12,33.966,29.160,
spare_g12_oai22_0,OAI22x1_ASAP7_75t_L,oai22,12,35.532,29.160,
spare_g12_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,12,35.370,30.240,
spare_g12_mux_0_inv,INVx1_ASAP7_75t_L,mux,12,35.856,30.240,
spare_g12_tielo_0,TIELOx1_ASAP7_75t_L,tielo,12,36.018,29.970,
spare_g12_tielo_1,TIELOx1_ASAP7_75t_L,tielo,12,33.858,30.240,
spare_g13_inv_0,INVx1_ASAP7_75t_L,inv,13,8.100,30.240,
spare_g13_inv_1,INVx1_ASAP7_75t_L,inv,13,8.046,30.510,
spare_g13_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,13,7.776,31.050,
spare_g13_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,13,8.262,32.670,
spare_g13_buf_0,BUFx2_ASAP7_75t_L,buf,13,9.774,30.780,
spare_g13_nand2_0,NAND2x1_ASAP7_75t_L,nand2,13,9.558,31.320,
spare_g13_nor2_0,NOR2x1_ASAP7_75t_L,nor2,13,8.046,31.590,
spare_g13_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,13,8.262,31.860,
spare_g13_oai22_0,OAI22x1_ASAP7_75t_L,oai22,13,9.234,30.780,
spare_g13_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,13,8.910,30.510,
spare_g13_mux_0_inv,INVx1_ASAP7_75t_L,mux,13,10.638,31.320,
spare_g13_tielo_0,TIELOx1_ASAP7_75t_L,tielo,13,9.882,31.050,
spare_g13_tielo_1,TIELOx1_ASAP7_75t_L,tielo,13,7.668,31.320,
spare_g14_inv_0,INVx1_ASAP7_75t_L,inv,14,111.510,32.670,
spare_g14_inv_1,INVx1_ASAP7_75t_L,inv,14,111.672,32.940,
spare_g14_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,14,112.482,32.400,
spare_g14_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,14,112.104,33.210,
spare_g14_buf_0,BUFx2_ASAP7_75t_L,buf,14,113.994,32.940,
spare_g14_nand2_0,NAND2x1_ASAP7_75t_L,nand2,14,113.670,32.670,
spare_g14_nor2_0,NOR2x1_ASAP7_75t_L,nor2,14,111.834,32.940,
spare_g14_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,14,112.374,33.750,
spare_g14_oai22_0,OAI22x1_ASAP7_75t_L,oai22,14,113.022,32.670,
spare_g14_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,14,113.508,32.940,
spare_g14_mux_0_inv,INVx1_ASAP7_75t_L,mux,14,113.940,33.480,
spare_g14_tielo_0,TIELOx1_ASAP7_75t_L,tielo,14,114.102,33.480,
spare_g14_tielo_1,TIELOx1_ASAP7_75t_L,tielo,14,111.942,33.750,
spare_g15_inv_0,INVx1_ASAP7_75t_L,inv,15,85.860,36.720,
spare_g15_inv_1,INVx1_ASAP7_75t_L,inv,15,86.184,36.450,
spare_g15_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,15,86.346,36.450,
spare_g15_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,15,86.022,36.720,
spare_g15_buf_0,BUFx2_ASAP7_75t_L,buf,15,86.778,36.990,
spare_g15_nand2_0,NAND2x1_ASAP7_75t_L,nand2,15,87.426,36.720,
spare_g15_nor2_0,NOR2x1_ASAP7_75t_L,nor2,15,86.022,37.260,
spare_g15_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,15,86.346,37.260,
spare_g15_oai22_0,OAI22x1_ASAP7_75t_L,oai22,15,86.778,37.260,
spare_g15_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,15,87.318,37.530,
spare_g15_mux_0_inv,INVx1_ASAP7_75t_L,mux,15,87.912,37.260,
spare_g15_tielo_0,TIELOx1_ASAP7_75t_L,tielo,15,88.074,37.260,
spare_g15_tielo_1,TIELOx1_ASAP7_75t_L,tielo,15,86.022,37.530,
spare_g16_inv_0,INVx1_ASAP7_75t_L,inv,16,126.036,36.720,
spare_g16_inv_1,INVx1_ASAP7_75t_L,inv,16,126.198,36.720,
spare_g16_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,16,126.360,36.720,
spare_g16_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,16,126.036,36.990,
spare_g16_buf_0,BUFx2_ASAP7_75t_L,buf,16,127.386,36.450,
spare_g16_nand2_0,NAND2x1_ASAP7_75t_L,nand2,16,127.872,36.990,
spare_g16_nor2_0,NOR2x1_ASAP7_75t_L,nor2,16,126.036,37.260,
spare_g16_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,16,126.360,37.260,
spare_g16_oai22_0,OAI22x1_ASAP7_75t_L,oai22,16,126.792,37.260,
spare_g16_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,16,127.386,36.990,
spare_g16_mux_0_inv,INVx1_ASAP7_75t_L,mux,16,127.818,36.720,
spare_g16_tielo_0,TIELOx1_ASAP7_75t_L,tielo,16,128.196,36.990,
spare_g16_tielo_1,TIELOx1_ASAP7_75t_L,tielo,16,126.036,37.800,
spare_g17_inv_0,INVx1_ASAP7_75t_L,inv,17,60.048,40.230,
spare_g17_inv_1,INVx1_ASAP7_75t_L,inv,17,60.210,40.230,
spare_g17_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,17,61.236,41.310,
spare_g17_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,17,58.968,42.120,
spare_g17_buf_0,BUFx2_ASAP7_75t_L,buf,17,61.830,40.500,
spare_g17_nand2_0,NAND2x1_ASAP7_75t_L,nand2,17,61.992,40.770,
spare_g17_nor2_0,NOR2x1_ASAP7_75t_L,nor2,17,60.264,41.580,
spare_g17_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,17,59.724,41.040,
spare_g17_oai22_0,OAI22x1_ASAP7_75t_L,oai22,17,60.156,41.040,
spare_g17_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,17,61.344,42.120,
spare_g17_mux_0_inv,INVx1_ASAP7_75t_L,mux,17,61.506,41.040,
spare_g17_tielo_0,TIELOx1_ASAP7_75t_L,tielo,17,61.992,41.580,
spare_g17_tielo_1,TIELOx1_ASAP7_75t_L,tielo,17,60.048,41.850,
spare_g18_inv_0,INVx1_ASAP7_75t_L,inv,18,139.428,40.770,
spare_g18_inv_1,INVx1_ASAP7_75t_L,inv,18,139.536,40.500,
spare_g18_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,18,140.346,42.390,
spare_g18_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,18,140.130,39.960,
spare_g18_buf_0,BUFx2_ASAP7_75t_L,buf,18,140.616,41.040,
spare_g18_nand2_0,NAND2x1_ASAP7_75t_L,nand2,18,141.642,40.500,
spare_g18_nor2_0,NOR2x1_ASAP7_75t_L,nor2,18,140.238,40.770,
spare_g18_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,18,140.238,41.310,
spare_g18_oai22_0,OAI22x1_ASAP7_75t_L,oai22,18,140.670,41.310,
spare_g18_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,18,141.156,41.850,
spare_g18_mux_0_inv,INVx1_ASAP7_75t_L,mux,18,141.372,41.310,
spare_g18_tielo_0,TIELOx1_ASAP7_75t_L,tielo,18,142.560,41.310,
spare_g18_tielo_1,TIELOx1_ASAP7_75t_L,tielo,18,140.184,41.850,
spare_g19_inv_0,INVx1_ASAP7_75t_L,inv,19,8.424,44.820,
spare_g19_inv_1,INVx1_ASAP7_75t_L,inv,19,8.262,44.820,
spare_g19_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,19,9.558,45.090,
spare_g19_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,19,6.750,45.090,
spare_g19_buf_0,BUFx2_ASAP7_75t_L,buf,19,9.288,44.550,
spare_g19_nand2_0,NAND2x1_ASAP7_75t_L,nand2,19,9.720,44.550,
spare_g19_nor2_0,NOR2x1_ASAP7_75t_L,nor2,19,8.424,45.090,
spare_g19_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,19,7.506,45.900,
spare_g19_oai22_0,OAI22x1_ASAP7_75t_L,oai22,19,10.044,45.360,
spare_g19_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,19,9.882,45.630,
spare_g19_mux_0_inv,INVx1_ASAP7_75t_L,mux,19,9.828,46.170,
spare_g19_tielo_0,TIELOx1_ASAP7_75t_L,tielo,19,10.584,45.360,
spare_g19_tielo_1,TIELOx1_ASAP7_75t_L,tielo,19,7.938,46.440,
spare_g20_inv_0,INVx1_ASAP7_75t_L,inv,20,34.020,45.900,
spare_g20_inv_1,INVx1_ASAP7_75t_L,inv,20,34.182,46.440,
spare_g20_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,20,34.290,47.250,
spare_g20_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,20,33.264,46.980,
spare_g20_buf_0,BUFx2_ASAP7_75t_L,buf,20,35.370,46.170,
spare_g20_nand2_0,NAND2x1_ASAP7_75t_L,nand2,20,36.234,46.980,
spare_g20_nor2_0,NOR2x1_ASAP7_75t_L,nor2,20,34.020,48.060,
spare_g20_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,20,33.858,47.250,
spare_g20_oai22_0,OAI22x1_ASAP7_75t_L,oai22,20,34.776,47.790,
spare_g20_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,20,35.910,47.250,
spare_g20_mux_0_inv,INVx1_ASAP7_75t_L,mux,20,36.288,47.520,
spare_g20_tielo_0,TIELOx1_ASAP7_75t_L,tielo,20,36.396,47.250,
spare_g20_tielo_1,TIELOx1_ASAP7_75t_L,tielo,20,33.696,47.250,
spare_g21_inv_0,INVx1_ASAP7_75t_L,inv,21,100.008,50.760,
spare_g21_inv_1,INVx1_ASAP7_75t_L,inv,21,100.170,50.760,
spare_g21_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,21,100.332,50.760,
spare_g21_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,21,100.008,51.030,
spare_g21_buf_0,BUFx2_ASAP7_75t_L,buf,21,101.358,51.030,
spare_g21_nand2_0,NAND2x1_ASAP7_75t_L,nand2,21,101.628,51.030,
spare_g21_nor2_0,NOR2x1_ASAP7_75t_L,nor2,21,100.008,51.300,
spare_g21_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,21,100.332,51.300,
spare_g21_oai22_0,OAI22x1_ASAP7_75t_L,oai22,21,100.764,51.300,
spare_g21_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,21,101.304,51.300,
spare_g21_mux_0_inv,INVx1_ASAP7_75t_L,mux,21,101.790,51.300,
spare_g21_tielo_0,TIELOx1_ASAP7_75t_L,tielo,21,101.952,51.300,
spare_g21_tielo_1,TIELOx1_ASAP7_75t_L,tielo,21,100.008,51.840,
spare_g22_inv_0,INVx1_ASAP7_75t_L,inv,22,71.226,54.810,
spare_g22_inv_1,INVx1_ASAP7_75t_L,inv,22,72.144,54.000,
spare_g22_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,22,71.226,55.350,
spare_g22_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,22,71.712,53.460,
spare_g22_buf_0,BUFx2_ASAP7_75t_L,buf,22,72.900,55.350,
spare_g22_nand2_0,NAND2x1_ASAP7_75t_L,nand2,22,73.602,55.350,
spare_g22_nor2_0,NOR2x1_ASAP7_75t_L,nor2,22,71.874,55.890,
spare_g22_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,22,71.712,55.620,
spare_g22_oai22_0,OAI22x1_ASAP7_75t_L,oai22,22,72.954,55.080,
spare_g22_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,22,73.332,56.430,
spare_g22_mux_0_inv,INVx1_ASAP7_75t_L,mux,22,73.548,55.080,
spare_g22_tielo_0,TIELOx1_ASAP7_75t_L,tielo,22,74.304,55.080,
spare_g22_tielo_1,TIELOx1_ASAP7_75t_L,tielo,22,72.360,55.620,
spare_g23_inv_0,INVx1_ASAP7_75t_L,inv,23,117.720,58.590,
spare_g23_inv_1,INVx1_ASAP7_75t_L,inv,23,118.962,58.860,
spare_g23_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,23,117.234,59.670,
spare_g23_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,23,118.044,58.320,
spare_g23_buf_0,BUFx2_ASAP7_75t_L,buf,23,119.394,58.860,
spare_g23_nand2_0,NAND2x1_ASAP7_75t_L,nand2,23,120.150,59.130,
spare_g23_nor2_0,NOR2x1_ASAP7_75t_L,nor2,23,117.666,59.400,
spare_g23_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,23,118.152,59.400,
spare_g23_oai22_0,OAI22x1_ASAP7_75t_L,oai22,23,118.584,59.400,
spare_g23_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,23,119.286,59.400,
spare_g23_mux_0_inv,INVx1_ASAP7_75t_L,mux,23,119.826,59.130,
spare_g23_tielo_0,TIELOx1_ASAP7_75t_L,tielo,23,120.474,59.130,
spare_g23_tielo_1,TIELOx1_ASAP7_75t_L,tielo,23,118.098,59.130,
spare_g24_inv_0,INVx1_ASAP7_75t_L,inv,24,8.046,59.940,
spare_g24_inv_1,INVx1_ASAP7_75t_L,inv,24,8.208,59.940,
spare_g24_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,24,6.912,60.750,
spare_g24_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,24,6.858,60.480,
spare_g24_buf_0,BUFx2_ASAP7_75t_L,buf,24,10.152,61.560,
spare_g24_nand2_0,NAND2x1_ASAP7_75t_L,nand2,24,9.666,62.370,
spare_g24_nor2_0,NOR2x1_ASAP7_75t_L,nor2,24,7.938,60.210,
spare_g24_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,24,8.370,61.290,
spare_g24_oai22_0,OAI22x1_ASAP7_75t_L,oai22,24,8.802,61.290,
spare_g24_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,24,9.180,62.100,
spare_g24_mux_0_inv,INVx1_ASAP7_75t_L,mux,24,10.260,62.100,
spare_g24_tielo_0,TIELOx1_ASAP7_75t_L,tielo,24,9.990,62.370,
spare_g24_tielo_1,TIELOx1_ASAP7_75t_L,tielo,24,7.722,62.100,
spare_g25_inv_0,INVx1_ASAP7_75t_L,inv,25,33.858,62.370,
spare_g25_inv_1,INVx1_ASAP7_75t_L,inv,25,33.750,62.640,
spare_g25_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,25,34.344,62.370,
spare_g25_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,25,34.074,64.260,
spare_g25_buf_0,BUFx2_ASAP7_75t_L,buf,25,35.586,63.180,
spare_g25_nand2_0,NAND2x1_ASAP7_75t_L,nand2,25,35.532,62.640,
spare_g25_nor2_0,NOR2x1_ASAP7_75t_L,nor2,25,34.020,62.370,
spare_g25_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,25,33.912,62.640,
spare_g25_oai22_0,OAI22x1_ASAP7_75t_L,oai22,25,34.776,63.180,
spare_g25_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,25,35.424,64.260,
spare_g25_mux_0_inv,INVx1_ASAP7_75t_L,mux,25,35.802,62.370,
spare_g25_tielo_0,TIELOx1_ASAP7_75t_L,tielo,25,36.450,63.180,
spare_g25_tielo_1,TIELOx1_ASAP7_75t_L,tielo,25,34.506,63.180,
spare_g26_inv_0,INVx1_ASAP7_75t_L,inv,26,59.940,66.420,
spare_g26_inv_1,INVx1_ASAP7_75t_L,inv,26,60.642,66.690,
spare_g26_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,26,59.616,67.500,
spare_g26_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,26,60.048,68.580,
spare_g26_buf_0,BUFx2_ASAP7_75t_L,buf,26,61.398,66.420,
spare_g26_nand2_0,NAND2x1_ASAP7_75t_L,nand2,26,62.046,66.960,
spare_g26_nor2_0,NOR2x1_ASAP7_75t_L,nor2,26,59.454,67.230,
spare_g26_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,26,60.102,67.230,
spare_g26_oai22_0,OAI22x1_ASAP7_75t_L,oai22,26,60.534,67.230,
spare_g26_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,26,61.452,67.500,
spare_g26_mux_0_inv,INVx1_ASAP7_75t_L,mux,26,61.938,66.690,
spare_g26_tielo_0,TIELOx1_ASAP7_75t_L,tielo,26,61.992,67.500,
spare_g26_tielo_1,TIELOx1_ASAP7_75t_L,tielo,26,60.048,68.310,
spare_g27_inv_0,INVx1_ASAP7_75t_L,inv,27,90.018,66.690,
spare_g27_inv_1,INVx1_ASAP7_75t_L,inv,27,90.180,66.690,
spare_g27_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,27,90.342,66.690,
spare_g27_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,27,90.072,66.960,
spare_g27_buf_0,BUFx2_ASAP7_75t_L,buf,27,91.368,67.500,
spare_g27_nand2_0,NAND2x1_ASAP7_75t_L,nand2,27,91.638,66.960,
spare_g27_nor2_0,NOR2x1_ASAP7_75t_L,nor2,27,90.018,67.500,
spare_g27_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,27,90.342,67.500,
spare_g27_oai22_0,OAI22x1_ASAP7_75t_L,oai22,27,90.774,67.230,
spare_g27_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,27,91.314,67.230,
spare_g27_mux_0_inv,INVx1_ASAP7_75t_L,mux,27,91.800,67.500,
spare_g27_tielo_0,TIELOx1_ASAP7_75t_L,tielo,27,91.962,66.960,
spare_g27_tielo_1,TIELOx1_ASAP7_75t_L,tielo,27,90.018,67.770,
spare_g28_inv_0,INVx1_ASAP7_75t_L,inv,28,74.034,76.680,
spare_g28_inv_1,INVx1_ASAP7_75t_L,inv,28,74.196,76.680,
spare_g28_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,28,74.358,76.680,
spare_g28_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,28,74.034,76.950,
spare_g28_buf_0,BUFx2_ASAP7_75t_L,buf,28,75.384,76.950,
spare_g28_nand2_0,NAND2x1_ASAP7_75t_L,nand2,28,75.654,76.950,
spare_g28_nor2_0,NOR2x1_ASAP7_75t_L,nor2,28,74.034,77.490,
spare_g28_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,28,74.358,77.220,
spare_g28_oai22_0,OAI22x1_ASAP7_75t_L,oai22,28,74.790,77.220,
spare_g28_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,28,75.330,77.220,
spare_g28_mux_0_inv,INVx1_ASAP7_75t_L,mux,28,75.816,77.220,
spare_g28_tielo_0,TIELOx1_ASAP7_75t_L,tielo,28,75.978,77.220,
spare_g28_tielo_1,TIELOx1_ASAP7_75t_L,tielo,28,74.034,77.760,
spare_g29_inv_0,INVx1_ASAP7_75t_L,inv,29,104.058,78.570,
spare_g29_inv_1,INVx1_ASAP7_75t_L,inv,29,104.220,78.570,
spare_g29_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,29,105.624,77.490,
spare_g29_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,29,104.058,77.490,
spare_g29_buf_0,BUFx2_ASAP7_75t_L,buf,29,104.706,79.380,
spare_g29_nand2_0,NAND2x1_ASAP7_75t_L,nand2,29,105.678,78.570,
spare_g29_nor2_0,NOR2x1_ASAP7_75t_L,nor2,29,103.464,79.380,
spare_g29_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,29,104.544,79.920,
spare_g29_oai22_0,OAI22x1_ASAP7_75t_L,oai22,29,105.624,79.650,
spare_g29_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,29,105.786,78.840,
spare_g29_mux_0_inv,INVx1_ASAP7_75t_L,mux,29,106.164,79.110,
spare_g29_tielo_0,TIELOx1_ASAP7_75t_L,tielo,29,106.326,79.650,
spare_g29_tielo_1,TIELOx1_ASAP7_75t_L,tielo,29,104.058,80.190,
spare_g30_inv_0,INVx1_ASAP7_75t_L,inv,30,122.040,78.300,
spare_g30_inv_1,INVx1_ASAP7_75t_L,inv,30,122.202,78.300,
spare_g30_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,30,122.310,80.460,
spare_g30_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,30,122.040,79.650,
spare_g30_buf_0,BUFx2_ASAP7_75t_L,buf,30,123.714,78.840,
spare_g30_nand2_0,NAND2x1_ASAP7_75t_L,nand2,30,123.822,79.110,
spare_g30_nor2_0,NOR2x1_ASAP7_75t_L,nor2,30,121.770,79.380,
spare_g30_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,30,122.094,79.380,
spare_g30_oai22_0,OAI22x1_ASAP7_75t_L,oai22,30,122.796,78.840,
spare_g30_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,30,123.390,79.650,
spare_g30_mux_0_inv,INVx1_ASAP7_75t_L,mux,30,123.876,79.650,
spare_g30_tielo_0,TIELOx1_ASAP7_75t_L,tielo,30,124.038,79.650,
spare_g30_tielo_1,TIELOx1_ASAP7_75t_L,tielo,30,121.878,79.650,
spare_g31_inv_0,INVx1_ASAP7_75t_L,inv,31,7.938,80.730,
spare_g31_inv_1,INVx1_ASAP7_75t_L,inv,31,8.100,80.730,
spare_g31_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,31,8.424,81.270,
spare_g31_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,31,7.290,80.190,
spare_g31_buf_0,BUFx2_ASAP7_75t_L,buf,31,9.396,80.460,
spare_g31_nand2_0,NAND2x1_ASAP7_75t_L,nand2,31,9.612,81.000,
spare_g31_nor2_0,NOR2x1_ASAP7_75t_L,nor2,31,7.560,81.270,
spare_g31_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,31,8.370,82.080,
spare_g31_oai22_0,OAI22x1_ASAP7_75t_L,oai22,31,9.774,81.270,
spare_g31_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,31,9.612,81.540,
spare_g31_mux_0_inv,INVx1_ASAP7_75t_L,mux,31,9.828,80.460,
spare_g31_tielo_0,TIELOx1_ASAP7_75t_L,tielo,31,10.314,81.270,
spare_g31_tielo_1,TIELOx1_ASAP7_75t_L,tielo,31,8.046,82.080,
spare_g32_inv_0,INVx1_ASAP7_75t_L,inv,32,31.266,80.730,
spare_g32_inv_1,INVx1_ASAP7_75t_L,inv,32,32.184,81.540,
spare_g32_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,32,32.724,81.000,
spare_g32_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,32,34.074,81.000,
spare_g32_buf_0,BUFx2_ASAP7_75t_L,buf,32,33.642,81.540,
spare_g32_nand2_0,NAND2x1_ASAP7_75t_L,nand2,32,33.642,80.730,
spare_g32_nor2_0,NOR2x1_ASAP7_75t_L,nor2,32,31.482,81.000,
spare_g32_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,32,31.968,80.460,
spare_g32_oai22_0,OAI22x1_ASAP7_75t_L,oai22,32,32.778,81.810,
spare_g32_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,32,33.318,81.810,
spare_g32_mux_0_inv,INVx1_ASAP7_75t_L,mux,32,33.912,81.540,
spare_g32_tielo_0,TIELOx1_ASAP7_75t_L,tielo,32,34.182,81.270,
spare_g32_tielo_1,TIELOx1_ASAP7_75t_L,tielo,32,31.968,81.810,
spare_g33_inv_0,INVx1_ASAP7_75t_L,inv,33,61.830,88.830,
spare_g33_inv_1,INVx1_ASAP7_75t_L,inv,33,62.208,88.560,
spare_g33_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,33,61.992,89.100,
spare_g33_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,33,62.046,90.180,
spare_g33_buf_0,BUFx2_ASAP7_75t_L,buf,33,64.206,89.100,
spare_g33_nand2_0,NAND2x1_ASAP7_75t_L,nand2,33,63.882,89.100,
spare_g33_nor2_0,NOR2x1_ASAP7_75t_L,nor2,33,61.668,89.100,
spare_g33_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,33,62.370,88.830,
spare_g33_oai22_0,OAI22x1_ASAP7_75t_L,oai22,33,62.802,88.830,
spare_g33_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,33,63.342,89.910,
spare_g33_mux_0_inv,INVx1_ASAP7_75t_L,mux,33,63.828,89.910,
spare_g33_tielo_0,TIELOx1_ASAP7_75t_L,tielo,33,63.990,89.910,
spare_g33_tielo_1,TIELOx1_ASAP7_75t_L,tielo,33,61.884,90.180,
spare_g34_inv_0,INVx1_ASAP7_75t_L,inv,34,81.648,90.990,
spare_g34_inv_1,INVx1_ASAP7_75t_L,inv,34,82.188,90.180,irq_old
spare_g34_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,34,83.052,90.450,enable
spare_g34_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,34,82.134,90.990,status
spare_g34_buf_0,BUFx2_ASAP7_75t_L,buf,34,83.160,90.720,
spare_g34_nand2_0,NAND2x1_ASAP7_75t_L,nand2,34,83.430,90.720,event_n
spare_g34_nor2_0,NOR2x1_ASAP7_75t_L,nor2,34,82.134,92.070,enable_keep
spare_g34_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,34,81.972,91.260,status_reset
spare_g34_oai22_0,OAI22x1_ASAP7_75t_L,oai22,34,83.052,91.530,irq_next_n
spare_g34_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,34,83.484,90.990,keep_n
spare_g34_mux_0_inv,INVx1_ASAP7_75t_L,mux,34,83.808,91.530,
spare_g34_tielo_0,TIELOx1_ASAP7_75t_L,tielo,34,83.970,91.530,
spare_g34_tielo_1,TIELOx1_ASAP7_75t_L,tielo,34,82.080,91.800,
spare_g35_inv_0,INVx1_ASAP7_75t_L,inv,35,41.850,94.500,
spare_g35_inv_1,INVx1_ASAP7_75t_L,inv,35,42.012,94.500,
spare_g35_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,35,42.552,95.850,
spare_g35_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,35,41.472,95.310,
spare_g35_buf_0,BUFx2_ASAP7_75t_L,buf,35,43.146,94.770,
spare_g35_nand2_0,NAND2x1_ASAP7_75t_L,nand2,35,43.200,95.040,
spare_g35_nor2_0,NOR2x1_ASAP7_75t_L,nor2,35,42.012,95.580,
spare_g35_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,35,42.012,95.040,
spare_g35_oai22_0,OAI22x1_ASAP7_75t_L,oai22,35,42.876,95.580,
spare_g35_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,35,43.416,95.580,
spare_g35_mux_0_inv,INVx1_ASAP7_75t_L,mux,35,43.902,95.580,
spare_g35_tielo_0,TIELOx1_ASAP7_75t_L,tielo,35,44.172,95.310,
spare_g35_tielo_1,TIELOx1_ASAP7_75t_L,tielo,35,41.850,95.580,
spare_g36_inv_0,INVx1_ASAP7_75t_L,inv,36,117.720,94.770,
spare_g36_inv_1,INVx1_ASAP7_75t_L,inv,36,118.260,95.040,
spare_g36_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,36,118.422,95.850,
spare_g36_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,36,118.044,94.230,
spare_g36_buf_0,BUFx2_ASAP7_75t_L,buf,36,119.394,94.500,
spare_g36_nand2_0,NAND2x1_ASAP7_75t_L,nand2,36,119.664,94.500,
spare_g36_nor2_0,NOR2x1_ASAP7_75t_L,nor2,36,117.882,94.770,
spare_g36_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,36,118.584,96.120,
spare_g36_oai22_0,OAI22x1_ASAP7_75t_L,oai22,36,118.854,94.770,
spare_g36_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,36,119.556,94.770,
spare_g36_mux_0_inv,INVx1_ASAP7_75t_L,mux,36,119.664,95.040,
spare_g36_tielo_0,TIELOx1_ASAP7_75t_L,tielo,36,119.988,95.850,
spare_g36_tielo_1,TIELOx1_ASAP7_75t_L,tielo,36,117.180,95.850,
spare_g37_inv_0,INVx1_ASAP7_75t_L,inv,37,19.872,99.090,
spare_g37_inv_1,INVx1_ASAP7_75t_L,inv,37,20.196,98.280,
spare_g37_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,37,20.358,98.550,
spare_g37_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,37,20.034,99.090,
spare_g37_buf_0,BUFx2_ASAP7_75t_L,buf,37,21.006,98.820,
spare_g37_nand2_0,NAND2x1_ASAP7_75t_L,nand2,37,21.708,98.550,
spare_g37_nor2_0,NOR2x1_ASAP7_75t_L,nor2,37,20.034,99.630,
spare_g37_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,37,20.412,99.360,
spare_g37_oai22_0,OAI22x1_ASAP7_75t_L,oai22,37,21.384,99.090,
spare_g37_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,37,21.924,99.090,
spare_g37_mux_0_inv,INVx1_ASAP7_75t_L,mux,37,22.572,99.360,
spare_g37_tielo_0,TIELOx1_ASAP7_75t_L,tielo,37,22.410,99.360,
spare_g37_tielo_1,TIELOx1_ASAP7_75t_L,tielo,37,19.872,99.630,
spare_g38_inv_0,INVx1_ASAP7_75t_L,inv,38,95.796,102.870,read
spare_g38_inv_1,INVx1_ASAP7_75t_L,inv,38,96.390,102.870,
spare_g38_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,38,96.012,101.520,
spare_g38_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,38,96.498,103.410,
spare_g38_buf_0,BUFx2_ASAP7_75t_L,buf,38,97.038,102.600,
spare_g38_nand2_0,NAND2x1_ASAP7_75t_L,nand2,38,98.388,103.410,
spare_g38_nor2_0,NOR2x1_ASAP7_75t_L,nor2,38,95.418,103.410,read_n
spare_g38_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,38,96.444,103.950,
spare_g38_oai22_0,OAI22x1_ASAP7_75t_L,oai22,38,96.552,102.870,
spare_g38_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,38,98.064,103.680,
spare_g38_mux_0_inv,INVx1_ASAP7_75t_L,mux,38,98.172,103.140,
spare_g38_tielo_0,TIELOx1_ASAP7_75t_L,tielo,38,98.226,103.950,
spare_g38_tielo_1,TIELOx1_ASAP7_75t_L,tielo,38,95.634,103.680,
spare_g39_inv_0,INVx1_ASAP7_75t_L,inv,39,8.910,104.760,
spare_g39_inv_1,INVx1_ASAP7_75t_L,inv,39,8.316,104.760,
spare_g39_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,39,8.478,103.680,
spare_g39_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,39,8.046,106.110,
spare_g39_buf_0,BUFx2_ASAP7_75t_L,buf,39,9.828,105.300,
spare_g39_nand2_0,NAND2x1_ASAP7_75t_L,nand2,39,10.314,105.030,
spare_g39_nor2_0,NOR2x1_ASAP7_75t_L,nor2,39,8.046,106.380,
spare_g39_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,39,8.424,105.840,
spare_g39_oai22_0,OAI22x1_ASAP7_75t_L,oai22,39,8.802,106.380,
spare_g39_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,39,9.828,105.030,
spare_g39_mux_0_inv,INVx1_ASAP7_75t_L,mux,39,9.234,105.300,
spare_g39_tielo_0,TIELOx1_ASAP7_75t_L,tielo,39,10.260,105.300,
spare_g39_tielo_1,TIELOx1_ASAP7_75t_L,tielo,39,7.884,106.110,
spare_g40_inv_0,INVx1_ASAP7_75t_L,inv,40,58.050,104.760,
spare_g40_inv_1,INVx1_ASAP7_75t_L,inv,40,58.212,104.760,
spare_g40_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,40,58.374,104.760,
spare_g40_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,40,58.050,103.950,
spare_g40_buf_0,BUFx2_ASAP7_75t_L,buf,40,59.778,104.490,
spare_g40_nand2_0,NAND2x1_ASAP7_75t_L,nand2,40,59.724,105.300,
spare_g40_nor2_0,NOR2x1_ASAP7_75t_L,nor2,40,57.942,105.030,
spare_g40_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,40,58.374,104.490,
spare_g40_oai22_0,OAI22x1_ASAP7_75t_L,oai22,40,58.266,105.030,
spare_g40_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,40,59.346,105.570,
spare_g40_mux_0_inv,INVx1_ASAP7_75t_L,mux,40,59.832,105.570,
spare_g40_tielo_0,TIELOx1_ASAP7_75t_L,tielo,40,60.048,105.300,
spare_g40_tielo_1,TIELOx1_ASAP7_75t_L,tielo,40,57.834,105.570,
spare_g41_inv_0,INVx1_ASAP7_75t_L,inv,41,75.708,108.540,
spare_g41_inv_1,INVx1_ASAP7_75t_L,inv,41,76.194,108.540,write_data
spare_g41_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,41,77.112,109.890,
spare_g41_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,41,75.870,107.190,
spare_g41_buf_0,BUFx2_ASAP7_75t_L,buf,41,77.166,109.620,
spare_g41_nand2_0,NAND2x1_ASAP7_75t_L,nand2,41,77.814,108.810,status_next
spare_g41_nor2_0,NOR2x1_ASAP7_75t_L,nor2,41,76.086,109.620,enable_reset
spare_g41_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,41,76.032,109.350,enable_next
spare_g41_oai22_0,OAI22x1_ASAP7_75t_L,oai22,41,76.464,109.350,
spare_g41_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,41,77.328,108.540,read_select
spare_g41_mux_0_inv,INVx1_ASAP7_75t_L,mux,41,77.814,109.620,enable_true
spare_g41_tielo_0,TIELOx1_ASAP7_75t_L,tielo,41,78.354,109.350,
spare_g41_tielo_1,TIELOx1_ASAP7_75t_L,tielo,41,75.600,109.890,
spare_g42_inv_0,INVx1_ASAP7_75t_L,inv,42,116.262,108.810,
spare_g42_inv_1,INVx1_ASAP7_75t_L,inv,42,116.424,108.810,
spare_g42_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,42,115.182,107.190,
spare_g42_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,42,115.560,109.890,
spare_g42_buf_0,BUFx2_ASAP7_75t_L,buf,42,117.018,109.350,
spare_g42_nand2_0,NAND2x1_ASAP7_75t_L,nand2,42,117.774,108.810,
spare_g42_nor2_0,NOR2x1_ASAP7_75t_L,nor2,42,116.262,109.080,
spare_g42_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,42,116.370,110.160,
spare_g42_oai22_0,OAI22x1_ASAP7_75t_L,oai22,42,117.450,109.350,
spare_g42_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,42,117.612,109.080,
spare_g42_mux_0_inv,INVx1_ASAP7_75t_L,mux,42,118.098,109.080,
spare_g42_tielo_0,TIELOx1_ASAP7_75t_L,tielo,42,118.098,108.810,
spare_g42_tielo_1,TIELOx1_ASAP7_75t_L,tielo,42,116.046,110.160,
spare_g43_inv_0,INVx1_ASAP7_75t_L,inv,43,34.020,110.700,
spare_g43_inv_1,INVx1_ASAP7_75t_L,inv,43,34.182,110.700,
spare_g43_sdfh_0,SDFHx1_ASAP7_75t_L,sdfh,43,34.344,110.970,
spare_g43_sdfh_1,SDFHx1_ASAP7_75t_L,sdfh,43,34.020,111.240,
spare_g43_buf_0,BUFx2_ASAP7_75t_L,buf,43,35.370,111.510,
spare_g43_nand2_0,NAND2x1_ASAP7_75t_L,nand2,43,35.694,110.970,
spare_g43_nor2_0,NOR2x1_ASAP7_75t_L,nor2,43,34.020,110.970,
spare_g43_aoi21_0,AOI21x1_ASAP7_75t_L,aoi21,43,34.344,111.510,
spare_g43_oai22_0,OAI22x1_ASAP7_75t_L,oai22,43,34.776,111.510,
spare_g43_mux_0_ao22,AO22x1_ASAP7_75t_L,mux,43,35.370,111.240,
spare_g43_mux_0_inv,INVx1_ASAP7_75t_L,mux,43,36.126,111.240,
spare_g43_tielo_0,TIELOx1_ASAP7_75t_L,tielo,43,35.964,111.240,
spare_g43_tielo_1,TIELOx1_ASAP7_75t_L,tielo,43,34.020,111.510,
