pin,layer,x_um,y_um
ahb_haddr[0],Metal3,0.500,1264.620
ahb_haddr[1],Metal5,0.500,1265.460
ahb_haddr[2],Metal3,0.500,1266.300
ahb_haddr[3],Metal5,0.500,1267.140
ahb_haddr[4],Metal3,0.500,1267.980
ahb_haddr[5],Metal5,0.500,1268.820
ahb_haddr[6],Metal3,0.500,1269.660
ahb_haddr[7],Metal5,0.500,1270.500
ahb_hrdata[0],Metal3,0.500,1271.340
ahb_hrdata[10],Metal3,0.500,1279.740
ahb_hrdata[11],Metal5,0.500,1280.580
ahb_hrdata[12],Metal3,0.500,1281.420
ahb_hrdata[13],Metal5,0.500,1282.260
ahb_hrdata[14],Metal3,0.500,1283.100
ahb_hrdata[15],Metal5,0.500,1283.940
ahb_hrdata[16],Metal3,0.500,1284.780
ahb_hrdata[17],Metal5,0.500,1285.620
ahb_hrdata[18],Metal3,0.500,1286.460
ahb_hrdata[19],Metal5,0.500,1287.300
ahb_hrdata[1],Metal5,0.500,1272.180
ahb_hrdata[20],Metal3,0.500,1288.140
ahb_hrdata[21],Metal5,0.500,1288.980
ahb_hrdata[22],Metal3,0.500,1289.820
ahb_hrdata[23],Metal5,0.500,1290.660
ahb_hrdata[24],Metal3,0.500,1291.500
ahb_hrdata[25],Metal5,0.500,1292.340
ahb_hrdata[26],Metal3,0.500,1293.180
ahb_hrdata[27],Metal5,0.500,1294.020
ahb_hrdata[28],Metal3,0.500,1294.860
ahb_hrdata[29],Metal5,0.500,1295.700
ahb_hrdata[2],Metal3,0.500,1273.020
ahb_hrdata[30],Metal3,0.500,1296.540
ahb_hrdata[31],Metal5,0.500,1297.380
ahb_hrdata[3],Metal5,0.500,1273.860
ahb_hrdata[4],Metal3,0.500,1274.700
ahb_hrdata[5],Metal5,0.500,1275.540
ahb_hrdata[6],Metal3,0.500,1276.380
ahb_hrdata[7],Metal5,0.500,1277.220
ahb_hrdata[8],Metal3,0.500,1278.060
ahb_hrdata[9],Metal5,0.500,1278.900
ahb_hready,Metal3,0.500,1298.220
ahb_hreadyout,Metal5,0.500,1299.060
ahb_hresp,Metal3,0.500,1299.900
ahb_hsel,Metal5,0.500,1300.740
ahb_hsize[0],Metal3,0.500,1301.580
ahb_hsize[1],Metal5,0.500,1302.420
ahb_hsize[2],Metal3,0.500,1303.260
ahb_htrans[0],Metal5,0.500,1304.100
ahb_htrans[1],Metal3,0.500,1304.940
ahb_hwdata[0],Metal5,0.500,1305.780
ahb_hwdata[10],Metal5,0.500,1314.180
ahb_hwdata[11],Metal3,0.500,1315.020
ahb_hwdata[12],Metal5,0.500,1315.860
ahb_hwdata[13],Metal3,0.500,1316.700
ahb_hwdata[14],Metal5,0.500,1317.540
ahb_hwdata[15],Metal3,0.500,1318.380
ahb_hwdata[16],Metal5,0.500,1319.220
ahb_hwdata[17],Metal3,0.500,1320.060
ahb_hwdata[18],Metal5,0.500,1320.900
ahb_hwdata[19],Metal3,0.500,1321.740
ahb_hwdata[1],Metal3,0.500,1306.620
ahb_hwdata[20],Metal5,0.500,1322.580
ahb_hwdata[21],Metal3,0.500,1323.420
ahb_hwdata[22],Metal5,0.500,1324.260
ahb_hwdata[23],Metal3,0.500,1325.100
ahb_hwdata[24],Metal5,0.500,1325.940
ahb_hwdata[25],Metal3,0.500,1326.780
ahb_hwdata[26],Metal5,0.500,1327.620
ahb_hwdata[27],Metal3,0.500,1328.460
ahb_hwdata[28],Metal5,0.500,1329.300
ahb_hwdata[29],Metal3,0.500,1330.140
ahb_hwdata[2],Metal5,0.500,1307.460
ahb_hwdata[30],Metal5,0.500,1330.980
ahb_hwdata[31],Metal3,0.500,1331.820
ahb_hwdata[3],Metal3,0.500,1308.300
ahb_hwdata[4],Metal5,0.500,1309.140
ahb_hwdata[5],Metal3,0.500,1309.980
ahb_hwdata[6],Metal5,0.500,1310.820
ahb_hwdata[7],Metal3,0.500,1311.660
ahb_hwdata[8],Metal5,0.500,1312.500
ahb_hwdata[9],Metal3,0.500,1313.340
ahb_hwrite,Metal5,0.500,1332.660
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
hclk,Metal3,0.500,1262.940
hresetn,Metal5,0.500,1263.780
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
scan_en,Metal3,0.500,1333.500
scan_in[0],Metal3,0.500,1335.180
scan_in[1],Metal5,0.500,1336.020
scan_in[2],Metal3,0.500,1336.860
scan_in[3],Metal5,0.500,1337.700
scan_in[4],Metal3,0.500,1338.540
scan_in[5],Metal5,0.500,1339.380
scan_out[0],Metal3,0.500,1340.220
scan_out[1],Metal5,0.500,1341.060
scan_out[2],Metal3,0.500,1341.900
scan_out[3],Metal5,0.500,1342.740
scan_out[4],Metal3,0.500,1343.580
scan_out[5],Metal5,0.500,1344.420
test_mode,Metal5,0.500,1334.340
