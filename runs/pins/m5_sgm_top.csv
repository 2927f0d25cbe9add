pin,layer,x_um,y_um
ahb_haddr[0],Metal3,0.500,1291.080
ahb_haddr[1],Metal5,0.500,1291.920
ahb_haddr[2],Metal3,0.500,1292.760
ahb_haddr[3],Metal5,0.500,1293.600
ahb_haddr[4],Metal3,0.500,1294.440
ahb_haddr[5],Metal5,0.500,1295.280
ahb_haddr[6],Metal3,0.500,1296.120
ahb_haddr[7],Metal5,0.500,1296.960
ahb_hrdata[0],Metal3,0.500,1297.800
ahb_hrdata[10],Metal3,0.500,1306.200
ahb_hrdata[11],Metal5,0.500,1307.040
ahb_hrdata[12],Metal3,0.500,1307.880
ahb_hrdata[13],Metal5,0.500,1308.720
ahb_hrdata[14],Metal3,0.500,1309.560
ahb_hrdata[15],Metal5,0.500,1310.400
ahb_hrdata[16],Metal3,0.500,1311.240
ahb_hrdata[17],Metal5,0.500,1312.080
ahb_hrdata[18],Metal3,0.500,1312.920
ahb_hrdata[19],Metal5,0.500,1313.760
ahb_hrdata[1],Metal5,0.500,1298.640
ahb_hrdata[20],Metal3,0.500,1314.600
ahb_hrdata[21],Metal5,0.500,1315.440
ahb_hrdata[22],Metal3,0.500,1316.280
ahb_hrdata[23],Metal5,0.500,1317.120
ahb_hrdata[24],Metal3,0.500,1317.960
ahb_hrdata[25],Metal5,0.500,1318.800
ahb_hrdata[26],Metal3,0.500,1319.640
ahb_hrdata[27],Metal5,0.500,1320.480
ahb_hrdata[28],Metal3,0.500,1321.320
ahb_hrdata[29],Metal5,0.500,1322.160
ahb_hrdata[2],Metal3,0.500,1299.480
ahb_hrdata[30],Metal3,0.500,1323.000
ahb_hrdata[31],Metal5,0.500,1323.840
ahb_hrdata[3],Metal5,0.500,1300.320
ahb_hrdata[4],Metal3,0.500,1301.160
ahb_hrdata[5],Metal5,0.500,1302.000
ahb_hrdata[6],Metal3,0.500,1302.840
ahb_hrdata[7],Metal5,0.500,1303.680
ahb_hrdata[8],Metal3,0.500,1304.520
ahb_hrdata[9],Metal5,0.500,1305.360
ahb_hready,Metal3,0.500,1324.680
ahb_hreadyout,Metal5,0.500,1325.520
ahb_hresp,Metal3,0.500,1326.360
ahb_hsel,Metal5,0.500,1327.200
ahb_hsize[0],Metal3,0.500,1328.040
ahb_hsize[1],Metal5,0.500,1328.880
ahb_hsize[2],Metal3,0.500,1329.720
ahb_htrans[0],Metal5,0.500,1330.560
ahb_htrans[1],Metal3,0.500,1331.400
ahb_hwdata[0],Metal5,0.500,1332.240
ahb_hwdata[10],Metal5,0.500,1340.640
ahb_hwdata[11],Metal3,0.500,1341.480
ahb_hwdata[12],Metal5,0.500,1342.320
ahb_hwdata[13],Metal3,0.500,1343.160
ahb_hwdata[14],Metal5,0.500,1344.000
ahb_hwdata[15],Metal3,0.500,1344.840
ahb_hwdata[16],Metal5,0.500,1345.680
ahb_hwdata[17],Metal3,0.500,1346.520
ahb_hwdata[18],Metal5,0.500,1347.360
ahb_hwdata[19],Metal3,0.500,1348.200
ahb_hwdata[1],Metal3,0.500,1333.080
ahb_hwdata[20],Metal5,0.500,1349.040
ahb_hwdata[21],Metal3,0.500,1349.880
ahb_hwdata[22],Metal5,0.500,1350.720
ahb_hwdata[23],Metal3,0.500,1351.560
ahb_hwdata[24],Metal5,0.500,1352.400
ahb_hwdata[25],Metal3,0.500,1353.240
ahb_hwdata[26],Metal5,0.500,1354.080
ahb_hwdata[27],Metal3,0.500,1354.920
ahb_hwdata[28],Metal5,0.500,1355.760
ahb_hwdata[29],Metal3,0.500,1356.600
ahb_hwdata[2],Metal5,0.500,1333.920
ahb_hwdata[30],Metal5,0.500,1357.440
ahb_hwdata[31],Metal3,0.500,1358.280
ahb_hwdata[3],Metal3,0.500,1334.760
ahb_hwdata[4],Metal5,0.500,1335.600
ahb_hwdata[5],Metal3,0.500,1336.440
ahb_hwdata[6],Metal5,0.500,1337.280
ahb_hwdata[7],Metal3,0.500,1338.120
ahb_hwdata[8],Metal5,0.500,1338.960
ahb_hwdata[9],Metal3,0.500,1339.800
ahb_hwrite,Metal5,0.500,1359.120
clk,Metal4,1628.160,0.500
disp_data[0],Metal2,1629.600,0.500
disp_data[10],Metal2,1634.400,0.500
disp_data[11],Metal4,1634.880,0.500
disp_data[12],Metal2,1635.360,0.500
disp_data[13],Metal4,1635.840,0.500
disp_data[14],Metal2,1636.320,0.500
disp_data[15],Metal4,1636.800,0.500
disp_data[1],Metal4,1630.080,0.500
disp_data[2],Metal2,1630.560,0.500
disp_data[3],Metal4,1631.040,0.500
disp_data[4],Metal2,1631.520,0.500
disp_data[5],Metal4,1632.000,0.500
disp_data[6],Metal2,1632.480,0.500
disp_data[7],Metal4,1632.960,0.500
disp_data[8],Metal2,1633.440,0.500
disp_data[9],Metal4,1633.920,0.500
disp_ready,Metal2,1628.640,0.500
disp_valid,Metal4,1629.120,0.500
hclk,Metal3,0.500,1289.400
hresetn,Metal5,0.500,1290.240
pix_data[0],Metal2,1619.040,0.500
pix_data[10],Metal2,1623.840,0.500
pix_data[11],Metal4,1624.320,0.500
pix_data[12],Metal2,1624.800,0.500
pix_data[13],Metal4,1625.280,0.500
pix_data[14],Metal2,1625.760,0.500
pix_data[15],Metal4,1626.240,0.500
pix_data[1],Metal4,1619.520,0.500
pix_data[2],Metal2,1620.000,0.500
pix_data[3],Metal4,1620.480,0.500
pix_data[4],Metal2,1620.960,0.500
pix_data[5],Metal4,1621.440,0.500
pix_data[6],Metal2,1621.920,0.500
pix_data[7],Metal4,1622.400,0.500
pix_data[8],Metal2,1622.880,0.500
pix_data[9],Metal4,1623.360,0.500
pix_ready,Metal4,1627.200,0.500
pix_valid,Metal2,1626.720,0.500
rst_n,Metal2,1627.680,0.500
scan_en,Metal3,0.500,1359.960
scan_in[0],Metal3,0.500,1361.640
scan_in[1],Metal5,0.500,1362.480
scan_in[2],Metal3,0.500,1363.320
scan_in[3],Metal5,0.500,1364.160
scan_in[4],Metal3,0.500,1365.000
scan_in[5],Metal5,0.500,1365.840
scan_out[0],Metal3,0.500,1366.680
scan_out[1],Metal5,0.500,1367.520
scan_out[2],Metal3,0.500,1368.360
scan_out[3],Metal5,0.500,1369.200
scan_out[4],Metal3,0.500,1370.040
scan_out[5],Metal5,0.500,1370.880
test_mode,Metal5,0.500,1360.800
