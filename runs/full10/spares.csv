# Spare cells of rebab_foe.def, written by scripts/spare_cells.py
instance,cell,cluster,x_um,y_um,orientation,in_service
spare_00_and2_0,AND2x2_ASAP7_75t_L,00,25.110,15.930,S,no
spare_00_and2_1,AND2x2_ASAP7_75t_L,00,24.840,16.200,FN,no
spare_00_aoi21_0,AOI21x1_ASAP7_75t_L,00,25.650,15.660,N,no
spare_00_buf_0,BUFx2_ASAP7_75t_L,00,25.920,16.470,FS,no
spare_00_buf_1,BUFx2_ASAP7_75t_L,00,25.650,16.470,S,no
spare_00_buf_2,BUFx2_ASAP7_75t_L,00,25.488,16.200,FN,no
spare_00_dff_0,SDFHx1_ASAP7_75t_L,00,24.300,15.660,FN,no
spare_00_dff_1,SDFHx1_ASAP7_75t_L,00,26.082,15.660,FN,no
spare_00_inv_0,INVx1_ASAP7_75t_L,00,26.676,16.470,FS,no
spare_00_inv_1,INVx1_ASAP7_75t_L,00,26.514,16.470,S,no
spare_00_inv_2,INVx1_ASAP7_75t_L,00,26.190,16.470,S,no
spare_00_nand2_0,NAND2x1_ASAP7_75t_L,00,26.190,15.930,FS,no
spare_00_nand2_1,NAND2x1_ASAP7_75t_L,00,26.514,15.930,S,no
spare_00_nor2_0,NOR2x1_ASAP7_75t_L,00,26.892,15.930,S,no
spare_00_nor2_1,NOR2x1_ASAP7_75t_L,00,27.216,15.930,FS,no
spare_00_oai21_0,OAI21x1_ASAP7_75t_L,00,25.758,15.930,S,no
spare_00_or2_0,OR2x2_ASAP7_75t_L,00,25.164,16.200,N,no
spare_00_or2_1,OR2x2_ASAP7_75t_L,00,25.434,15.930,FS,no
spare_00_tielo_0,TIELOx1_ASAP7_75t_L,00,26.838,16.470,S,no
spare_00_xor2_0,XOR2x2_ASAP7_75t_L,00,24.732,16.740,N,no
spare_01_and2_0,AND2x2_ASAP7_75t_L,01,40.500,16.740,N,no
spare_01_and2_1,AND2x2_ASAP7_75t_L,01,40.176,16.740,FN,no
spare_01_aoi21_0,AOI21x1_ASAP7_75t_L,01,40.878,15.390,FS,no
spare_01_buf_0,BUFx2_ASAP7_75t_L,01,43.200,16.740,N,no
spare_01_buf_1,BUFx2_ASAP7_75t_L,01,41.580,16.470,S,no
spare_01_buf_2,BUFx2_ASAP7_75t_L,01,42.444,16.740,N,no
spare_01_dff_0,SDFHx1_ASAP7_75t_L,01,40.392,15.660,FN,no
spare_01_dff_1,SDFHx1_ASAP7_75t_L,01,40.932,15.930,FS,no
spare_01_inv_0,INVx1_ASAP7_75t_L,01,41.850,16.470,FS,no
spare_01_inv_1,INVx1_ASAP7_75t_L,01,42.282,16.740,FN,no
spare_01_inv_2,INVx1_ASAP7_75t_L,01,42.930,16.740,N,no
spare_01_nand2_0,NAND2x1_ASAP7_75t_L,01,42.012,16.470,FS,no
spare_01_nand2_1,NAND2x1_ASAP7_75t_L,01,42.282,15.930,FS,no
spare_01_nor2_0,NOR2x1_ASAP7_75t_L,01,43.092,15.660,N,no
spare_01_nor2_1,NOR2x1_ASAP7_75t_L,01,42.606,15.930,S,no
spare_01_oai21_0,OAI21x1_ASAP7_75t_L,01,42.066,15.120,N,no
spare_01_or2_0,OR2x2_ASAP7_75t_L,01,41.256,16.470,FS,no
spare_01_or2_1,OR2x2_ASAP7_75t_L,01,41.148,16.200,FN,no
spare_01_tielo_0,TIELOx1_ASAP7_75t_L,01,42.768,16.740,N,no
spare_01_xor2_0,XOR2x2_ASAP7_75t_L,01,40.338,16.470,FS,no
spare_02_and2_0,AND2x2_ASAP7_75t_L,02,70.794,18.360,N,no
spare_02_and2_1,AND2x2_ASAP7_75t_L,02,69.390,18.090,S,no
spare_02_aoi21_0,AOI21x1_ASAP7_75t_L,02,69.822,18.090,FS,no
spare_02_buf_0,BUFx2_ASAP7_75t_L,02,72.144,18.360,N,no
spare_02_buf_1,BUFx2_ASAP7_75t_L,02,71.118,18.360,N,no
spare_02_buf_2,BUFx2_ASAP7_75t_L,02,71.388,18.360,FN,no
spare_02_dff_0,SDFHx1_ASAP7_75t_L,02,69.498,17.820,N,no
spare_02_dff_1,SDFHx1_ASAP7_75t_L,02,70.956,17.820,N,no
spare_02_inv_0,INVx1_ASAP7_75t_L,02,72.414,18.090,FS,no
spare_02_inv_1,INVx1_ASAP7_75t_L,02,71.982,18.360,FN,no
spare_02_inv_2,INVx1_ASAP7_75t_L,02,71.820,18.360,FN,no
spare_02_nand2_0,NAND2x1_ASAP7_75t_L,02,70.848,18.090,S,no
spare_02_nand2_1,NAND2x1_ASAP7_75t_L,02,71.226,18.090,FS,no
spare_02_nor2_0,NOR2x1_ASAP7_75t_L,02,72.306,17.820,N,no
spare_02_nor2_1,NOR2x1_ASAP7_75t_L,02,72.090,18.090,S,no
spare_02_oai21_0,OAI21x1_ASAP7_75t_L,02,70.362,18.090,S,no
spare_02_or2_0,OR2x2_ASAP7_75t_L,02,69.552,18.360,N,no
spare_02_or2_1,OR2x2_ASAP7_75t_L,02,70.470,18.360,N,no
spare_02_tielo_0,TIELOx1_ASAP7_75t_L,02,71.658,18.360,FN,no
spare_02_xor2_0,XOR2x2_ASAP7_75t_L,02,69.876,18.360,FN,no
spare_03_and2_0,AND2x2_ASAP7_75t_L,03,98.064,18.360,FN,no
spare_03_and2_1,AND2x2_ASAP7_75t_L,03,97.686,18.360,FN,no
spare_03_aoi21_0,AOI21x1_ASAP7_75t_L,03,98.496,18.090,S,no
spare_03_buf_0,BUFx2_ASAP7_75t_L,03,98.982,18.360,FN,no
spare_03_buf_1,BUFx2_ASAP7_75t_L,03,99.360,18.090,FS,no
spare_03_buf_2,BUFx2_ASAP7_75t_L,03,98.712,18.360,FN,no
spare_03_dff_0,SDFHx1_ASAP7_75t_L,03,97.740,17.820,N,no
spare_03_dff_1,SDFHx1_ASAP7_75t_L,03,99.090,17.820,N,no
spare_03_inv_0,INVx1_ASAP7_75t_L,03,100.116,18.090,S,no
spare_03_inv_1,INVx1_ASAP7_75t_L,03,100.278,18.090,FS,no
spare_03_inv_2,INVx1_ASAP7_75t_L,03,99.900,18.360,FN,no
spare_03_nand2_0,NAND2x1_ASAP7_75t_L,03,99.252,18.360,N,no
spare_03_nand2_1,NAND2x1_ASAP7_75t_L,03,99.576,18.360,FN,no
spare_03_nor2_0,NOR2x1_ASAP7_75t_L,03,99.792,18.090,S,no
spare_03_nor2_1,NOR2x1_ASAP7_75t_L,03,100.224,18.360,N,no
spare_03_oai21_0,OAI21x1_ASAP7_75t_L,03,98.928,18.090,FS,no
spare_03_or2_0,OR2x2_ASAP7_75t_L,03,98.388,18.360,FN,no
spare_03_or2_1,OR2x2_ASAP7_75t_L,03,98.172,18.090,S,no
spare_03_tielo_0,TIELOx1_ASAP7_75t_L,03,100.062,18.360,FN,no
spare_03_xor2_0,XOR2x2_ASAP7_75t_L,03,97.524,18.090,FS,no
spare_04_and2_0,AND2x2_ASAP7_75t_L,04,125.550,18.630,FS,no
spare_04_and2_1,AND2x2_ASAP7_75t_L,04,125.874,18.630,FS,no
spare_04_aoi21_0,AOI21x1_ASAP7_75t_L,04,125.982,17.820,N,no
spare_04_buf_0,BUFx2_ASAP7_75t_L,04,127.278,18.900,N,no
spare_04_buf_1,BUFx2_ASAP7_75t_L,04,127.008,18.900,FN,no
spare_04_buf_2,BUFx2_ASAP7_75t_L,04,127.008,18.630,S,no
spare_04_dff_0,SDFHx1_ASAP7_75t_L,04,125.820,17.550,FS,no
spare_04_dff_1,SDFHx1_ASAP7_75t_L,04,126.792,18.090,FS,no
spare_04_inv_0,INVx1_ASAP7_75t_L,04,127.656,18.630,FS,no
spare_04_inv_1,INVx1_ASAP7_75t_L,04,127.710,18.900,FN,no
spare_04_inv_2,INVx1_ASAP7_75t_L,04,127.872,18.900,FN,no
spare_04_nand2_0,NAND2x1_ASAP7_75t_L,04,127.170,17.550,S,no
spare_04_nand2_1,NAND2x1_ASAP7_75t_L,04,127.494,17.550,S,no
spare_04_nor2_0,NOR2x1_ASAP7_75t_L,04,127.818,17.550,FS,no
spare_04_nor2_1,NOR2x1_ASAP7_75t_L,04,128.034,18.360,N,no
spare_04_oai21_0,OAI21x1_ASAP7_75t_L,04,126.360,18.090,FS,no
spare_04_or2_0,OR2x2_ASAP7_75t_L,04,126.468,18.900,N,no
spare_04_or2_1,OR2x2_ASAP7_75t_L,04,126.036,18.900,FN,no
spare_04_tielo_0,TIELOx1_ASAP7_75t_L,04,128.142,18.090,S,no
spare_04_xor2_0,XOR2x2_ASAP7_75t_L,04,125.172,18.090,FS,no
spare_05_and2_0,AND2x2_ASAP7_75t_L,05,153.576,16.200,N,no
spare_05_and2_1,AND2x2_ASAP7_75t_L,05,154.548,16.200,N,no
spare_05_aoi21_0,AOI21x1_ASAP7_75t_L,05,154.386,15.660,FN,no
spare_05_buf_0,BUFx2_ASAP7_75t_L,05,154.818,16.470,S,no
spare_05_buf_1,BUFx2_ASAP7_75t_L,05,154.386,16.470,S,no
spare_05_buf_2,BUFx2_ASAP7_75t_L,05,155.088,16.470,S,no
spare_05_dff_0,SDFHx1_ASAP7_75t_L,05,153.036,15.660,FN,no
spare_05_dff_1,SDFHx1_ASAP7_75t_L,05,154.818,15.660,N,no
spare_05_inv_0,INVx1_ASAP7_75t_L,05,155.358,16.470,FS,no
spare_05_inv_1,INVx1_ASAP7_75t_L,05,155.520,16.470,S,no
spare_05_inv_2,INVx1_ASAP7_75t_L,05,155.844,16.470,FS,no
spare_05_nand2_0,NAND2x1_ASAP7_75t_L,05,155.844,15.390,S,no
spare_05_nand2_1,NAND2x1_ASAP7_75t_L,05,155.520,15.390,S,no
spare_05_nor2_0,NOR2x1_ASAP7_75t_L,05,156.006,15.930,FS,no
spare_05_nor2_1,NOR2x1_ASAP7_75t_L,05,155.520,16.200,FN,no
spare_05_oai21_0,OAI21x1_ASAP7_75t_L,05,154.872,16.200,N,no
spare_05_or2_0,OR2x2_ASAP7_75t_L,05,154.224,16.200,FN,no
spare_05_or2_1,OR2x2_ASAP7_75t_L,05,153.900,16.200,FN,no
spare_05_tielo_0,TIELOx1_ASAP7_75t_L,05,155.844,15.930,FS,no
spare_05_xor2_0,XOR2x2_ASAP7_75t_L,05,153.306,15.930,FS,no
spare_06_and2_0,AND2x2_ASAP7_75t_L,06,172.638,16.470,S,no
spare_06_and2_1,AND2x2_ASAP7_75t_L,06,172.800,16.200,N,no
spare_06_aoi21_0,AOI21x1_ASAP7_75t_L,06,174.258,16.470,S,no
spare_06_buf_0,BUFx2_ASAP7_75t_L,06,173.286,16.470,S,no
spare_06_buf_1,BUFx2_ASAP7_75t_L,06,173.556,16.470,S,no
spare_06_buf_2,BUFx2_ASAP7_75t_L,06,174.366,16.200,N,no
spare_06_dff_0,SDFHx1_ASAP7_75t_L,06,172.314,15.660,FN,no
spare_06_dff_1,SDFHx1_ASAP7_75t_L,06,174.744,15.930,FS,no
spare_06_inv_0,INVx1_ASAP7_75t_L,06,174.582,15.930,S,no
spare_06_inv_1,INVx1_ASAP7_75t_L,06,175.230,16.200,N,no
spare_06_inv_2,INVx1_ASAP7_75t_L,06,174.690,16.470,FS,no
spare_06_nand2_0,NAND2x1_ASAP7_75t_L,06,174.528,15.390,S,no
spare_06_nand2_1,NAND2x1_ASAP7_75t_L,06,174.204,15.390,S,no
spare_06_nor2_0,NOR2x1_ASAP7_75t_L,06,174.852,15.390,FS,no
spare_06_nor2_1,NOR2x1_ASAP7_75t_L,06,175.014,16.470,S,no
spare_06_oai21_0,OAI21x1_ASAP7_75t_L,06,173.826,16.470,S,no
spare_06_or2_0,OR2x2_ASAP7_75t_L,06,173.448,16.200,FN,no
spare_06_or2_1,OR2x2_ASAP7_75t_L,06,172.962,16.470,S,no
spare_06_tielo_0,TIELOx1_ASAP7_75t_L,06,175.338,16.470,S,no
spare_06_xor2_0,XOR2x2_ASAP7_75t_L,06,172.638,15.930,FS,no
spare_07_and2_0,AND2x2_ASAP7_75t_L,07,47.952,43.740,N,no
spare_07_and2_1,AND2x2_ASAP7_75t_L,07,47.898,43.470,FS,no
spare_07_aoi21_0,AOI21x1_ASAP7_75t_L,07,49.032,43.740,N,no
spare_07_buf_0,BUFx2_ASAP7_75t_L,07,48.222,43.470,FS,no
spare_07_buf_1,BUFx2_ASAP7_75t_L,07,48.708,43.200,N,no
spare_07_buf_2,BUFx2_ASAP7_75t_L,07,48.978,43.200,FN,no
spare_07_dff_0,SDFHx1_ASAP7_75t_L,07,47.466,42.390,S,no
spare_07_dff_1,SDFHx1_ASAP7_75t_L,07,49.626,42.660,N,no
spare_07_inv_0,INVx1_ASAP7_75t_L,07,48.978,43.470,FS,no
spare_07_inv_1,INVx1_ASAP7_75t_L,07,49.464,43.200,N,no
spare_07_inv_2,INVx1_ASAP7_75t_L,07,49.248,43.200,FN,no
spare_07_nand2_0,NAND2x1_ASAP7_75t_L,07,48.600,42.120,N,no
spare_07_nand2_1,NAND2x1_ASAP7_75t_L,07,48.816,42.390,S,no
spare_07_nor2_0,NOR2x1_ASAP7_75t_L,07,49.950,42.390,FS,no
spare_07_nor2_1,NOR2x1_ASAP7_75t_L,07,50.274,42.390,FS,no
spare_07_oai21_0,OAI21x1_ASAP7_75t_L,07,48.924,42.930,S,no
spare_07_or2_0,OR2x2_ASAP7_75t_L,07,48.546,43.470,S,no
spare_07_or2_1,OR2x2_ASAP7_75t_L,07,49.356,43.470,FS,no
spare_07_tielo_0,TIELOx1_ASAP7_75t_L,07,49.140,43.470,FS,no
spare_07_xor2_0,XOR2x2_ASAP7_75t_L,07,47.412,42.930,FS,no
spare_08_and2_0,AND2x2_ASAP7_75t_L,08,69.606,43.470,S,no
spare_08_and2_1,AND2x2_ASAP7_75t_L,08,69.822,42.930,FS,no
spare_08_aoi21_0,AOI21x1_ASAP7_75t_L,08,70.470,42.930,FS,no
spare_08_buf_0,BUFx2_ASAP7_75t_L,08,69.930,43.470,FS,no
spare_08_buf_1,BUFx2_ASAP7_75t_L,08,71.442,43.470,S,no
spare_08_buf_2,BUFx2_ASAP7_75t_L,08,71.982,43.200,N,no
spare_08_dff_0,SDFHx1_ASAP7_75t_L,08,69.984,42.660,FN,no
spare_08_dff_1,SDFHx1_ASAP7_75t_L,08,71.334,42.660,N,no
spare_08_inv_0,INVx1_ASAP7_75t_L,08,71.280,43.470,S,no
spare_08_inv_1,INVx1_ASAP7_75t_L,08,71.712,43.470,FS,no
spare_08_inv_2,INVx1_ASAP7_75t_L,08,70.902,43.200,FN,no
spare_08_nand2_0,NAND2x1_ASAP7_75t_L,08,71.658,43.200,N,no
spare_08_nand2_1,NAND2x1_ASAP7_75t_L,08,71.820,42.930,FS,no
spare_08_nor2_0,NOR2x1_ASAP7_75t_L,08,70.956,43.470,S,no
spare_08_nor2_1,NOR2x1_ASAP7_75t_L,08,71.334,42.930,FS,no
spare_08_oai21_0,OAI21x1_ASAP7_75t_L,08,70.902,42.930,S,no
spare_08_or2_0,OR2x2_ASAP7_75t_L,08,70.146,42.930,FS,no
spare_08_or2_1,OR2x2_ASAP7_75t_L,08,71.874,43.470,FS,no
spare_08_tielo_0,TIELOx1_ASAP7_75t_L,08,71.658,42.930,S,no
spare_08_xor2_0,XOR2x2_ASAP7_75t_L,08,70.254,43.200,FN,no
spare_09_and2_0,AND2x2_ASAP7_75t_L,09,98.658,42.930,S,no
spare_09_and2_1,AND2x2_ASAP7_75t_L,09,97.740,43.200,FN,no
spare_09_aoi21_0,AOI21x1_ASAP7_75t_L,09,97.632,42.930,S,no
spare_09_buf_0,BUFx2_ASAP7_75t_L,09,98.982,42.930,FS,no
spare_09_buf_1,BUFx2_ASAP7_75t_L,09,99.252,42.930,FS,no
spare_09_buf_2,BUFx2_ASAP7_75t_L,09,99.522,43.200,N,no
spare_09_dff_0,SDFHx1_ASAP7_75t_L,09,97.740,42.660,FN,no
spare_09_dff_1,SDFHx1_ASAP7_75t_L,09,99.306,42.390,FS,no
spare_09_inv_0,INVx1_ASAP7_75t_L,09,99.792,43.200,FN,no
spare_09_inv_1,INVx1_ASAP7_75t_L,09,99.360,43.200,FN,no
spare_09_inv_2,INVx1_ASAP7_75t_L,09,99.522,42.930,FS,no
spare_09_nand2_0,NAND2x1_ASAP7_75t_L,09,99.522,42.660,FN,no
spare_09_nand2_1,NAND2x1_ASAP7_75t_L,09,99.846,42.660,N,no
spare_09_nor2_0,NOR2x1_ASAP7_75t_L,09,99.954,42.930,FS,no
spare_09_nor2_1,NOR2x1_ASAP7_75t_L,09,99.954,43.200,N,no
spare_09_oai21_0,OAI21x1_ASAP7_75t_L,09,98.712,43.200,FN,no
spare_09_or2_0,OR2x2_ASAP7_75t_L,09,98.064,43.200,N,no
spare_09_or2_1,OR2x2_ASAP7_75t_L,09,98.388,43.200,FN,no
spare_09_tielo_0,TIELOx1_ASAP7_75t_L,09,99.684,42.930,S,no
spare_09_xor2_0,XOR2x2_ASAP7_75t_L,09,98.064,42.930,S,no
spare_10_and2_0,AND2x2_ASAP7_75t_L,10,125.010,43.200,FN,yes
spare_10_and2_1,AND2x2_ASAP7_75t_L,10,126.630,43.470,FS,no
spare_10_aoi21_0,AOI21x1_ASAP7_75t_L,10,126.198,42.930,S,no
spare_10_buf_0,BUFx2_ASAP7_75t_L,10,126.360,43.470,FS,no
spare_10_buf_1,BUFx2_ASAP7_75t_L,10,126.900,43.200,FN,no
spare_10_buf_2,BUFx2_ASAP7_75t_L,10,127.440,43.470,FS,no
spare_10_dff_0,SDFHx1_ASAP7_75t_L,10,125.550,42.660,N,no
spare_10_dff_1,SDFHx1_ASAP7_75t_L,10,127.224,42.660,N,no
spare_10_inv_0,INVx1_ASAP7_75t_L,10,127.980,43.200,N,no
spare_10_inv_1,INVx1_ASAP7_75t_L,10,127.872,43.470,S,no
spare_10_inv_2,INVx1_ASAP7_75t_L,10,127.710,43.470,S,no
spare_10_nand2_0,NAND2x1_ASAP7_75t_L,10,126.900,42.660,FN,no
spare_10_nand2_1,NAND2x1_ASAP7_75t_L,10,127.386,42.930,S,no
spare_10_nor2_0,NOR2x1_ASAP7_75t_L,10,127.710,42.930,FS,no
spare_10_nor2_1,NOR2x1_ASAP7_75t_L,10,128.034,42.930,FS,no
spare_10_oai21_0,OAI21x1_ASAP7_75t_L,10,126.630,42.930,S,no
spare_10_or2_0,OR2x2_ASAP7_75t_L,10,126.252,43.200,FN,no
spare_10_or2_1,OR2x2_ASAP7_75t_L,10,126.036,43.470,S,no
spare_10_tielo_0,TIELOx1_ASAP7_75t_L,10,127.818,43.200,N,no
spare_10_xor2_0,XOR2x2_ASAP7_75t_L,10,124.956,42.660,N,no
spare_11_and2_0,AND2x2_ASAP7_75t_L,11,153.144,45.900,FN,no
spare_11_and2_1,AND2x2_ASAP7_75t_L,11,153.144,45.360,FN,no
spare_11_aoi21_0,AOI21x1_ASAP7_75t_L,11,153.738,45.090,S,no
spare_11_buf_0,BUFx2_ASAP7_75t_L,11,154.278,45.900,N,no
spare_11_buf_1,BUFx2_ASAP7_75t_L,11,155.358,45.900,FN,no
spare_11_buf_2,BUFx2_ASAP7_75t_L,11,156.114,45.900,N,no
spare_11_dff_0,SDFHx1_ASAP7_75t_L,11,153.036,44.820,FN,no
spare_11_dff_1,SDFHx1_ASAP7_75t_L,11,154.980,44.820,N,no
spare_11_inv_0,INVx1_ASAP7_75t_L,11,155.628,45.900,FN,no
spare_11_inv_1,INVx1_ASAP7_75t_L,11,155.952,45.090,S,no
spare_11_inv_2,INVx1_ASAP7_75t_L,11,156.114,45.090,S,no
spare_11_nand2_0,NAND2x1_ASAP7_75t_L,11,155.790,45.900,FN,no
spare_11_nand2_1,NAND2x1_ASAP7_75t_L,11,154.170,45.090,FS,no
spare_11_nor2_0,NOR2x1_ASAP7_75t_L,11,155.952,45.360,N,no
spare_11_nor2_1,NOR2x1_ASAP7_75t_L,11,156.276,45.090,FS,no
spare_11_oai21_0,OAI21x1_ASAP7_75t_L,11,154.818,45.360,FN,no
spare_11_or2_0,OR2x2_ASAP7_75t_L,11,153.522,45.900,FN,no
spare_11_or2_1,OR2x2_ASAP7_75t_L,11,154.494,45.630,FS,no
spare_11_tielo_0,TIELOx1_ASAP7_75t_L,11,156.330,44.820,FN,no
spare_11_xor2_0,XOR2x2_ASAP7_75t_L,11,153.144,45.090,FS,no
spare_12_and2_0,AND2x2_ASAP7_75t_L,12,173.016,45.090,FS,no
spare_12_and2_1,AND2x2_ASAP7_75t_L,12,172.854,45.360,N,no
spare_12_aoi21_0,AOI21x1_ASAP7_75t_L,12,172.260,45.090,S,no
spare_12_buf_0,BUFx2_ASAP7_75t_L,12,173.286,45.630,S,no
spare_12_buf_1,BUFx2_ASAP7_75t_L,12,174.528,45.360,N,no
spare_12_buf_2,BUFx2_ASAP7_75t_L,12,173.934,45.360,N,no
spare_12_dff_0,SDFHx1_ASAP7_75t_L,12,171.828,44.550,S,no
spare_12_dff_1,SDFHx1_ASAP7_75t_L,12,174.312,44.820,N,no
spare_12_inv_0,INVx1_ASAP7_75t_L,12,174.204,45.360,FN,no
spare_12_inv_1,INVx1_ASAP7_75t_L,12,174.366,45.360,N,no
spare_12_inv_2,INVx1_ASAP7_75t_L,12,174.528,45.630,FS,no
spare_12_nand2_0,NAND2x1_ASAP7_75t_L,12,173.988,44.820,FN,no
spare_12_nand2_1,NAND2x1_ASAP7_75t_L,12,173.772,45.090,S,no
spare_12_nor2_0,NOR2x1_ASAP7_75t_L,12,174.096,45.090,FS,no
spare_12_nor2_1,NOR2x1_ASAP7_75t_L,12,174.420,45.090,FS,no
spare_12_oai21_0,OAI21x1_ASAP7_75t_L,12,173.502,45.360,N,no
spare_12_or2_0,OR2x2_ASAP7_75t_L,12,172.692,45.090,S,no
spare_12_or2_1,OR2x2_ASAP7_75t_L,12,173.178,45.360,N,no
spare_12_tielo_0,TIELOx1_ASAP7_75t_L,12,174.366,45.630,FS,no
spare_12_xor2_0,XOR2x2_ASAP7_75t_L,12,172.260,45.360,N,no
spare_13_and2_0,AND2x2_ASAP7_75t_L,13,48.276,75.330,FS,no
spare_13_and2_1,AND2x2_ASAP7_75t_L,13,48.600,75.330,FS,no
spare_13_aoi21_0,AOI21x1_ASAP7_75t_L,13,48.384,75.060,N,no
spare_13_buf_0,BUFx2_ASAP7_75t_L,13,49.248,75.330,S,no
spare_13_buf_1,BUFx2_ASAP7_75t_L,13,49.518,75.330,FS,no
spare_13_buf_2,BUFx2_ASAP7_75t_L,13,50.274,75.330,FS,no
spare_13_dff_0,SDFHx1_ASAP7_75t_L,13,47.682,74.790,S,no
spare_13_dff_1,SDFHx1_ASAP7_75t_L,13,49.032,74.790,FS,no
spare_13_inv_0,INVx1_ASAP7_75t_L,13,50.112,75.330,S,no
spare_13_inv_1,INVx1_ASAP7_75t_L,13,50.220,75.060,FN,no
spare_13_inv_2,INVx1_ASAP7_75t_L,13,50.058,75.060,FN,no
spare_13_nand2_0,NAND2x1_ASAP7_75t_L,13,49.302,75.060,N,no
spare_13_nand2_1,NAND2x1_ASAP7_75t_L,13,49.626,75.060,FN,no
spare_13_nor2_0,NOR2x1_ASAP7_75t_L,13,49.788,75.330,S,no
spare_13_nor2_1,NOR2x1_ASAP7_75t_L,13,50.382,74.790,FS,no
spare_13_oai21_0,OAI21x1_ASAP7_75t_L,13,48.870,75.060,FN,no
spare_13_or2_0,OR2x2_ASAP7_75t_L,13,47.952,75.330,S,no
spare_13_or2_1,OR2x2_ASAP7_75t_L,13,48.924,75.330,FS,no
spare_13_tielo_0,TIELOx1_ASAP7_75t_L,13,50.382,75.060,FN,no
spare_13_xor2_0,XOR2x2_ASAP7_75t_L,13,48.492,74.520,FN,no
spare_14_and2_0,AND2x2_ASAP7_75t_L,14,70.416,75.600,FN,no
spare_14_and2_1,AND2x2_ASAP7_75t_L,14,70.524,75.330,S,no
spare_14_aoi21_0,AOI21x1_ASAP7_75t_L,14,69.930,75.060,FN,no
spare_14_buf_0,BUFx2_ASAP7_75t_L,14,70.956,75.330,FS,no
spare_14_buf_1,BUFx2_ASAP7_75t_L,14,71.550,75.600,FN,no
spare_14_buf_2,BUFx2_ASAP7_75t_L,14,71.982,75.600,N,no
spare_14_dff_0,SDFHx1_ASAP7_75t_L,14,69.552,74.790,S,no
spare_14_dff_1,SDFHx1_ASAP7_75t_L,14,71.334,74.790,FS,no
spare_14_inv_0,INVx1_ASAP7_75t_L,14,71.712,75.330,S,no
spare_14_inv_1,INVx1_ASAP7_75t_L,14,71.388,75.330,S,no
spare_14_inv_2,INVx1_ASAP7_75t_L,14,71.226,75.330,FS,no
spare_14_nand2_0,NAND2x1_ASAP7_75t_L,14,71.280,75.060,N,no
spare_14_nand2_1,NAND2x1_ASAP7_75t_L,14,71.604,75.060,N,no
spare_14_nor2_0,NOR2x1_ASAP7_75t_L,14,71.874,75.330,FS,no
spare_14_nor2_1,NOR2x1_ASAP7_75t_L,14,71.928,75.060,N,no
spare_14_oai21_0,OAI21x1_ASAP7_75t_L,14,70.902,74.790,S,no
spare_14_or2_0,OR2x2_ASAP7_75t_L,14,70.956,75.600,N,no
spare_14_or2_1,OR2x2_ASAP7_75t_L,14,70.092,75.600,FN,no
spare_14_tielo_0,TIELOx1_ASAP7_75t_L,14,71.550,75.330,S,no
spare_14_xor2_0,XOR2x2_ASAP7_75t_L,14,70.362,75.060,N,no
spare_15_and2_0,AND2x2_ASAP7_75t_L,15,97.956,75.330,FS,no
spare_15_and2_1,AND2x2_ASAP7_75t_L,15,97.632,75.330,S,no
spare_15_aoi21_0,AOI21x1_ASAP7_75t_L,15,98.496,74.520,FN,no
spare_15_buf_0,BUFx2_ASAP7_75t_L,15,99.522,75.330,S,no
spare_15_buf_1,BUFx2_ASAP7_75t_L,15,99.792,75.330,FS,no
spare_15_buf_2,BUFx2_ASAP7_75t_L,15,99.900,75.060,FN,no
spare_15_dff_0,SDFHx1_ASAP7_75t_L,15,98.550,75.060,N,no
spare_15_dff_1,SDFHx1_ASAP7_75t_L,15,98.442,74.250,FS,no
spare_15_inv_0,INVx1_ASAP7_75t_L,15,99.036,75.330,FS,no
spare_15_inv_1,INVx1_ASAP7_75t_L,15,99.198,75.330,S,no
spare_15_inv_2,INVx1_ASAP7_75t_L,15,100.170,75.060,FN,no
spare_15_nand2_0,NAND2x1_ASAP7_75t_L,15,98.928,74.520,FN,no
spare_15_nand2_1,NAND2x1_ASAP7_75t_L,15,100.062,75.330,FS,no
spare_15_nor2_0,NOR2x1_ASAP7_75t_L,15,100.332,74.790,FS,no
spare_15_nor2_1,NOR2x1_ASAP7_75t_L,15,100.656,74.790,FS,no
spare_15_oai21_0,OAI21x1_ASAP7_75t_L,15,99.252,74.520,FN,no
spare_15_or2_0,OR2x2_ASAP7_75t_L,15,97.740,75.600,FN,no
spare_15_or2_1,OR2x2_ASAP7_75t_L,15,98.712,75.330,S,no
spare_15_tielo_0,TIELOx1_ASAP7_75t_L,15,99.360,75.330,FS,no
spare_15_xor2_0,XOR2x2_ASAP7_75t_L,15,97.362,75.060,N,no
spare_16_and2_0,AND2x2_ASAP7_75t_L,16,125.604,75.330,FS,no
spare_16_and2_1,AND2x2_ASAP7_75t_L,16,126.846,75.600,N,no
spare_16_aoi21_0,AOI21x1_ASAP7_75t_L,16,125.982,75.060,FN,no
spare_16_buf_0,BUFx2_ASAP7_75t_L,16,126.738,75.330,FS,no
spare_16_buf_1,BUFx2_ASAP7_75t_L,16,126.468,75.330,S,no
spare_16_buf_2,BUFx2_ASAP7_75t_L,16,127.872,75.600,N,no
spare_16_dff_0,SDFHx1_ASAP7_75t_L,16,125.496,74.790,S,no
spare_16_dff_1,SDFHx1_ASAP7_75t_L,16,126.846,74.790,FS,no
spare_16_inv_0,INVx1_ASAP7_75t_L,16,127.710,75.600,FN,no
spare_16_inv_1,INVx1_ASAP7_75t_L,16,128.466,75.600,N,no
spare_16_inv_2,INVx1_ASAP7_75t_L,16,128.142,75.600,FN,no
spare_16_nand2_0,NAND2x1_ASAP7_75t_L,16,126.846,74.520,N,no
spare_16_nand2_1,NAND2x1_ASAP7_75t_L,16,128.088,75.060,N,no
spare_16_nor2_0,NOR2x1_ASAP7_75t_L,16,128.412,75.060,N,no
spare_16_nor2_1,NOR2x1_ASAP7_75t_L,16,127.764,75.060,FN,no
spare_16_oai21_0,OAI21x1_ASAP7_75t_L,16,125.874,75.870,S,no
spare_16_or2_0,OR2x2_ASAP7_75t_L,16,126.144,75.330,S,no
spare_16_or2_1,OR2x2_ASAP7_75t_L,16,126.522,75.600,FN,no
spare_16_tielo_0,TIELOx1_ASAP7_75t_L,16,128.304,75.600,N,no
spare_16_xor2_0,XOR2x2_ASAP7_75t_L,16,125.334,75.060,N,no
spare_17_and2_0,AND2x2_ASAP7_75t_L,17,153.522,75.330,S,no
spare_17_and2_1,AND2x2_ASAP7_75t_L,17,153.846,75.330,FS,no
spare_17_aoi21_0,AOI21x1_ASAP7_75t_L,17,154.008,75.060,N,no
spare_17_buf_0,BUFx2_ASAP7_75t_L,17,155.088,75.330,FS,no
spare_17_buf_1,BUFx2_ASAP7_75t_L,17,155.250,75.060,FN,no
spare_17_buf_2,BUFx2_ASAP7_75t_L,17,154.818,75.330,S,no
spare_17_dff_0,SDFHx1_ASAP7_75t_L,17,153.630,74.790,FS,no
spare_17_dff_1,SDFHx1_ASAP7_75t_L,17,154.980,74.790,FS,no
spare_17_inv_0,INVx1_ASAP7_75t_L,17,155.898,75.330,FS,no
spare_17_inv_1,INVx1_ASAP7_75t_L,17,156.060,75.330,FS,no
spare_17_inv_2,INVx1_ASAP7_75t_L,17,155.736,75.330,FS,no
spare_17_nand2_0,NAND2x1_ASAP7_75t_L,17,154.926,75.060,N,no
spare_17_nand2_1,NAND2x1_ASAP7_75t_L,17,155.520,75.060,N,no
spare_17_nor2_0,NOR2x1_ASAP7_75t_L,17,155.844,75.060,N,no
spare_17_nor2_1,NOR2x1_ASAP7_75t_L,17,156.168,75.060,N,no
spare_17_oai21_0,OAI21x1_ASAP7_75t_L,17,154.440,75.060,FN,no
spare_17_or2_0,OR2x2_ASAP7_75t_L,17,154.170,75.330,FS,no
spare_17_or2_1,OR2x2_ASAP7_75t_L,17,154.494,75.330,FS,no
spare_17_tielo_0,TIELOx1_ASAP7_75t_L,17,155.574,75.330,FS,no
spare_17_xor2_0,XOR2x2_ASAP7_75t_L,17,153.414,75.060,N,no
spare_18_and2_0,AND2x2_ASAP7_75t_L,18,172.314,75.330,FS,no
spare_18_and2_1,AND2x2_ASAP7_75t_L,18,172.692,75.330,FS,no
spare_18_aoi21_0,AOI21x1_ASAP7_75t_L,18,172.746,75.060,N,no
spare_18_buf_0,BUFx2_ASAP7_75t_L,18,174.582,75.330,FS,no
spare_18_buf_1,BUFx2_ASAP7_75t_L,18,173.718,75.060,FN,no
spare_18_buf_2,BUFx2_ASAP7_75t_L,18,174.582,75.060,FN,no
spare_18_dff_0,SDFHx1_ASAP7_75t_L,18,172.152,74.790,S,no
spare_18_dff_1,SDFHx1_ASAP7_75t_L,18,174.204,74.790,FS,no
spare_18_inv_0,INVx1_ASAP7_75t_L,18,174.150,75.060,FN,no
spare_18_inv_1,INVx1_ASAP7_75t_L,18,174.096,75.330,S,no
spare_18_inv_2,INVx1_ASAP7_75t_L,18,174.420,75.060,N,no
spare_18_nand2_0,NAND2x1_ASAP7_75t_L,18,173.772,75.330,FS,no
spare_18_nand2_1,NAND2x1_ASAP7_75t_L,18,173.880,74.790,FS,no
spare_18_nor2_0,NOR2x1_ASAP7_75t_L,18,174.258,75.330,FS,no
spare_18_nor2_1,NOR2x1_ASAP7_75t_L,18,173.556,74.790,S,no
spare_18_oai21_0,OAI21x1_ASAP7_75t_L,18,173.232,75.060,FN,no
spare_18_or2_0,OR2x2_ASAP7_75t_L,18,173.016,75.330,FS,no
spare_18_or2_1,OR2x2_ASAP7_75t_L,18,173.448,75.330,FS,no
spare_18_tielo_0,TIELOx1_ASAP7_75t_L,18,173.988,75.060,FN,no
spare_18_xor2_0,XOR2x2_ASAP7_75t_L,18,172.044,75.060,N,no
spare_19_and2_0,AND2x2_ASAP7_75t_L,19,141.264,23.220,FN,no
spare_19_and2_1,AND2x2_ASAP7_75t_L,19,140.616,22.950,S,no
spare_19_aoi21_0,AOI21x1_ASAP7_75t_L,19,140.454,21.870,S,no
spare_19_buf_0,BUFx2_ASAP7_75t_L,19,141.588,23.220,N,no
spare_19_buf_1,BUFx2_ASAP7_75t_L,19,140.940,22.950,FS,no
spare_19_buf_2,BUFx2_ASAP7_75t_L,19,142.452,23.220,N,no
spare_19_dff_0,SDFHx1_ASAP7_75t_L,19,139.806,22.140,FN,no
spare_19_dff_1,SDFHx1_ASAP7_75t_L,19,141.804,22.140,N,no
spare_19_inv_0,INVx1_ASAP7_75t_L,19,142.290,23.220,FN,no
spare_19_inv_1,INVx1_ASAP7_75t_L,19,142.884,23.220,N,no
spare_19_inv_2,INVx1_ASAP7_75t_L,19,142.614,22.680,N,no
spare_19_nand2_0,NAND2x1_ASAP7_75t_L,19,141.966,22.680,N,no
spare_19_nand2_1,NAND2x1_ASAP7_75t_L,19,142.290,21.870,FS,no
spare_19_nor2_0,NOR2x1_ASAP7_75t_L,19,142.290,22.680,N,no
spare_19_nor2_1,NOR2x1_ASAP7_75t_L,19,142.776,22.680,N,no
spare_19_oai21_0,OAI21x1_ASAP7_75t_L,19,141.912,22.410,FS,no
spare_19_or2_0,OR2x2_ASAP7_75t_L,19,140.130,22.680,FN,no
spare_19_or2_1,OR2x2_ASAP7_75t_L,19,141.318,22.680,FN,no
spare_19_tielo_0,TIELOx1_ASAP7_75t_L,19,142.722,23.220,N,no
spare_19_xor2_0,XOR2x2_ASAP7_75t_L,19,139.644,22.410,FS,no
spare_20_and2_0,AND2x2_ASAP7_75t_L,20,147.906,41.850,S,no
spare_20_and2_1,AND2x2_ASAP7_75t_L,20,147.258,41.850,S,no
spare_20_aoi21_0,AOI21x1_ASAP7_75t_L,20,147.744,41.580,FN,no
spare_20_buf_0,BUFx2_ASAP7_75t_L,20,148.824,41.850,FS,no
spare_20_buf_1,BUFx2_ASAP7_75t_L,20,148.554,41.850,FS,no
spare_20_buf_2,BUFx2_ASAP7_75t_L,20,148.986,41.580,FN,no
spare_20_dff_0,SDFHx1_ASAP7_75t_L,20,147.096,41.310,S,no
spare_20_dff_1,SDFHx1_ASAP7_75t_L,20,148.446,41.310,FS,no
spare_20_inv_0,INVx1_ASAP7_75t_L,20,149.256,41.580,N,no
spare_20_inv_1,INVx1_ASAP7_75t_L,20,149.472,41.580,FN,no
spare_20_inv_2,INVx1_ASAP7_75t_L,20,149.796,41.580,N,no
spare_20_nand2_0,NAND2x1_ASAP7_75t_L,20,148.230,41.850,S,no
spare_20_nand2_1,NAND2x1_ASAP7_75t_L,20,149.094,41.850,FS,no
spare_20_nor2_0,NOR2x1_ASAP7_75t_L,20,149.472,41.850,S,no
spare_20_nor2_1,NOR2x1_ASAP7_75t_L,20,149.796,41.310,FS,no
spare_20_oai21_0,OAI21x1_ASAP7_75t_L,20,148.176,41.580,FN,no
spare_20_or2_0,OR2x2_ASAP7_75t_L,20,147.582,41.850,S,no
spare_20_or2_1,OR2x2_ASAP7_75t_L,20,148.608,41.580,FN,no
spare_20_tielo_0,TIELOx1_ASAP7_75t_L,20,149.634,41.580,FN,no
spare_20_xor2_0,XOR2x2_ASAP7_75t_L,20,147.150,41.580,N,no
spare_21_and2_0,AND2x2_ASAP7_75t_L,21,115.290,32.940,N,yes
spare_21_and2_1,AND2x2_ASAP7_75t_L,21,115.614,32.940,FN,no
spare_21_aoi21_0,AOI21x1_ASAP7_75t_L,21,115.830,32.130,FS,no
spare_21_buf_0,BUFx2_ASAP7_75t_L,21,117.396,32.940,FN,no
spare_21_buf_1,BUFx2_ASAP7_75t_L,21,117.936,32.670,FS,no
spare_21_buf_2,BUFx2_ASAP7_75t_L,21,117.018,32.940,N,no
spare_21_dff_0,SDFHx1_ASAP7_75t_L,21,114.480,32.130,S,no
spare_21_dff_1,SDFHx1_ASAP7_75t_L,21,116.262,32.130,FS,no
spare_21_inv_0,INVx1_ASAP7_75t_L,21,117.774,32.670,S,no
spare_21_inv_1,INVx1_ASAP7_75t_L,21,117.666,32.940,FN,no
spare_21_inv_2,INVx1_ASAP7_75t_L,21,117.612,32.670,FS,no
spare_21_nand2_0,NAND2x1_ASAP7_75t_L,21,116.586,31.860,N,yes
spare_21_nand2_1,NAND2x1_ASAP7_75t_L,21,116.910,31.860,N,no
spare_21_nor2_0,NOR2x1_ASAP7_75t_L,21,117.396,32.400,N,yes
spare_21_nor2_1,NOR2x1_ASAP7_75t_L,21,117.828,32.940,N,no
spare_21_oai21_0,OAI21x1_ASAP7_75t_L,21,116.154,31.860,FN,no
spare_21_or2_0,OR2x2_ASAP7_75t_L,21,115.938,32.940,FN,yes
spare_21_or2_1,OR2x2_ASAP7_75t_L,21,116.424,32.940,N,no
spare_21_tielo_0,TIELOx1_ASAP7_75t_L,21,116.856,32.940,N,no
spare_21_xor2_0,XOR2x2_ASAP7_75t_L,21,114.912,32.400,N,no
spare_22_and2_0,AND2x2_ASAP7_75t_L,22,115.992,73.710,FS,no
spare_22_and2_1,AND2x2_ASAP7_75t_L,22,115.668,73.710,S,no
spare_22_aoi21_0,AOI21x1_ASAP7_75t_L,22,116.424,72.900,FN,no
spare_22_buf_0,BUFx2_ASAP7_75t_L,22,117.558,73.440,FN,no
spare_22_buf_1,BUFx2_ASAP7_75t_L,22,118.152,73.170,FS,no
spare_22_buf_2,BUFx2_ASAP7_75t_L,22,117.828,73.440,N,no
spare_22_dff_0,SDFHx1_ASAP7_75t_L,22,115.830,72.630,FS,no
spare_22_dff_1,SDFHx1_ASAP7_75t_L,22,117.720,72.900,N,no
spare_22_inv_0,INVx1_ASAP7_75t_L,22,118.098,73.440,FN,no
spare_22_inv_1,INVx1_ASAP7_75t_L,22,118.260,73.440,FN,no
spare_22_inv_2,INVx1_ASAP7_75t_L,22,118.638,73.710,S,no
spare_22_nand2_0,NAND2x1_ASAP7_75t_L,22,117.288,73.170,FS,no
spare_22_nand2_1,NAND2x1_ASAP7_75t_L,22,118.422,73.440,N,no
spare_22_nor2_0,NOR2x1_ASAP7_75t_L,22,118.854,72.630,FS,no
spare_22_nor2_1,NOR2x1_ASAP7_75t_L,22,118.530,72.630,S,no
spare_22_oai21_0,OAI21x1_ASAP7_75t_L,22,117.612,73.170,FS,no
spare_22_or2_0,OR2x2_ASAP7_75t_L,22,116.316,73.710,FS,no
spare_22_or2_1,OR2x2_ASAP7_75t_L,22,116.964,73.170,FS,no
spare_22_tielo_0,TIELOx1_ASAP7_75t_L,22,118.800,73.710,S,no
spare_22_xor2_0,XOR2x2_ASAP7_75t_L,22,115.776,73.170,FS,no
spare_23_and2_0,AND2x2_ASAP7_75t_L,23,55.890,61.020,N,no
spare_23_and2_1,AND2x2_ASAP7_75t_L,23,56.052,60.750,S,no
spare_23_aoi21_0,AOI21x1_ASAP7_75t_L,23,55.296,60.210,FS,no
spare_23_buf_0,BUFx2_ASAP7_75t_L,23,56.538,61.020,N,no
spare_23_buf_1,BUFx2_ASAP7_75t_L,23,57.024,60.750,S,no
spare_23_buf_2,BUFx2_ASAP7_75t_L,23,57.402,61.020,N,no
spare_23_dff_0,SDFHx1_ASAP7_75t_L,23,55.080,60.480,FN,no
spare_23_dff_1,SDFHx1_ASAP7_75t_L,23,57.402,60.210,FS,no
spare_23_inv_0,INVx1_ASAP7_75t_L,23,57.294,60.750,S,no
spare_23_inv_1,INVx1_ASAP7_75t_L,23,57.240,61.020,FN,no
spare_23_inv_2,INVx1_ASAP7_75t_L,23,57.780,60.750,S,no
spare_23_nand2_0,NAND2x1_ASAP7_75t_L,23,56.754,60.210,FS,no
spare_23_nand2_1,NAND2x1_ASAP7_75t_L,23,57.456,60.750,S,no
spare_23_nor2_0,NOR2x1_ASAP7_75t_L,23,57.726,60.480,N,no
spare_23_nor2_1,NOR2x1_ASAP7_75t_L,23,57.942,60.750,FS,no
spare_23_oai21_0,OAI21x1_ASAP7_75t_L,23,55.620,60.750,S,no
spare_23_or2_0,OR2x2_ASAP7_75t_L,23,55.296,60.750,S,no
spare_23_or2_1,OR2x2_ASAP7_75t_L,23,56.214,61.020,FN,no
spare_23_tielo_0,TIELOx1_ASAP7_75t_L,23,58.050,60.480,FN,no
spare_23_xor2_0,XOR2x2_ASAP7_75t_L,23,55.728,60.210,FS,no
