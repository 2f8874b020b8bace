# whydah_ecc_eco1_metal abstract: built by make views-eco1-metal, committed by make views-eco1-metal-update
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO whydah_ecc
  FOREIGN whydah_ecc 0 0 ;
  CLASS BLOCK ;
  SIZE 2790.24 BY 1859.76 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1395.45 1858.56 1395.75 1859.76 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1405.05 1858.56 1405.35 1859.76 ;
    END
  END core_rst_n
  PIN csr_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1437.69 1858.56 1437.99 1859.76 ;
    END
  END csr_ack
  PIN csr_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1175.13 1858.56 1175.43 1859.76 ;
    END
  END csr_addr[0]
  PIN csr_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1179.93 1858.56 1180.23 1859.76 ;
    END
  END csr_addr[1]
  PIN csr_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1184.73 1858.56 1185.03 1859.76 ;
    END
  END csr_addr[2]
  PIN csr_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1189.53 1858.56 1189.83 1859.76 ;
    END
  END csr_addr[3]
  PIN csr_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1194.33 1858.56 1194.63 1859.76 ;
    END
  END csr_addr[4]
  PIN csr_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1199.13 1858.56 1199.43 1859.76 ;
    END
  END csr_addr[5]
  PIN csr_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1442.49 1858.56 1442.79 1859.76 ;
    END
  END csr_rdata[0]
  PIN csr_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1490.49 1858.56 1490.79 1859.76 ;
    END
  END csr_rdata[10]
  PIN csr_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1495.29 1858.56 1495.59 1859.76 ;
    END
  END csr_rdata[11]
  PIN csr_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1500.09 1858.56 1500.39 1859.76 ;
    END
  END csr_rdata[12]
  PIN csr_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1504.89 1858.56 1505.19 1859.76 ;
    END
  END csr_rdata[13]
  PIN csr_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1509.69 1858.56 1509.99 1859.76 ;
    END
  END csr_rdata[14]
  PIN csr_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1514.49 1858.56 1514.79 1859.76 ;
    END
  END csr_rdata[15]
  PIN csr_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1519.29 1858.56 1519.59 1859.76 ;
    END
  END csr_rdata[16]
  PIN csr_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1524.09 1858.56 1524.39 1859.76 ;
    END
  END csr_rdata[17]
  PIN csr_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1528.89 1858.56 1529.19 1859.76 ;
    END
  END csr_rdata[18]
  PIN csr_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1533.69 1858.56 1533.99 1859.76 ;
    END
  END csr_rdata[19]
  PIN csr_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1447.29 1858.56 1447.59 1859.76 ;
    END
  END csr_rdata[1]
  PIN csr_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1538.49 1858.56 1538.79 1859.76 ;
    END
  END csr_rdata[20]
  PIN csr_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1543.29 1858.56 1543.59 1859.76 ;
    END
  END csr_rdata[21]
  PIN csr_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1548.09 1858.56 1548.39 1859.76 ;
    END
  END csr_rdata[22]
  PIN csr_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1552.89 1858.56 1553.19 1859.76 ;
    END
  END csr_rdata[23]
  PIN csr_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1557.69 1858.56 1557.99 1859.76 ;
    END
  END csr_rdata[24]
  PIN csr_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1562.49 1858.56 1562.79 1859.76 ;
    END
  END csr_rdata[25]
  PIN csr_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1567.29 1858.56 1567.59 1859.76 ;
    END
  END csr_rdata[26]
  PIN csr_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1572.09 1858.56 1572.39 1859.76 ;
    END
  END csr_rdata[27]
  PIN csr_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1576.89 1858.56 1577.19 1859.76 ;
    END
  END csr_rdata[28]
  PIN csr_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1581.69 1858.56 1581.99 1859.76 ;
    END
  END csr_rdata[29]
  PIN csr_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1452.09 1858.56 1452.39 1859.76 ;
    END
  END csr_rdata[2]
  PIN csr_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1586.49 1858.56 1586.79 1859.76 ;
    END
  END csr_rdata[30]
  PIN csr_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1591.29 1858.56 1591.59 1859.76 ;
    END
  END csr_rdata[31]
  PIN csr_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1456.89 1858.56 1457.19 1859.76 ;
    END
  END csr_rdata[3]
  PIN csr_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1461.69 1858.56 1461.99 1859.76 ;
    END
  END csr_rdata[4]
  PIN csr_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1466.49 1858.56 1466.79 1859.76 ;
    END
  END csr_rdata[5]
  PIN csr_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1471.29 1858.56 1471.59 1859.76 ;
    END
  END csr_rdata[6]
  PIN csr_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1476.09 1858.56 1476.39 1859.76 ;
    END
  END csr_rdata[7]
  PIN csr_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1480.89 1858.56 1481.19 1859.76 ;
    END
  END csr_rdata[8]
  PIN csr_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1485.69 1858.56 1485.99 1859.76 ;
    END
  END csr_rdata[9]
  PIN csr_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1165.53 1858.56 1165.83 1859.76 ;
    END
  END csr_req
  PIN csr_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1203.93 1858.56 1204.23 1859.76 ;
    END
  END csr_wdata[0]
  PIN csr_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1251.93 1858.56 1252.23 1859.76 ;
    END
  END csr_wdata[10]
  PIN csr_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1256.73 1858.56 1257.03 1859.76 ;
    END
  END csr_wdata[11]
  PIN csr_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1261.53 1858.56 1261.83 1859.76 ;
    END
  END csr_wdata[12]
  PIN csr_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1266.33 1858.56 1266.63 1859.76 ;
    END
  END csr_wdata[13]
  PIN csr_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1271.13 1858.56 1271.43 1859.76 ;
    END
  END csr_wdata[14]
  PIN csr_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1275.93 1858.56 1276.23 1859.76 ;
    END
  END csr_wdata[15]
  PIN csr_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1280.73 1858.56 1281.03 1859.76 ;
    END
  END csr_wdata[16]
  PIN csr_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1285.53 1858.56 1285.83 1859.76 ;
    END
  END csr_wdata[17]
  PIN csr_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1290.33 1858.56 1290.63 1859.76 ;
    END
  END csr_wdata[18]
  PIN csr_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1295.13 1858.56 1295.43 1859.76 ;
    END
  END csr_wdata[19]
  PIN csr_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1208.73 1858.56 1209.03 1859.76 ;
    END
  END csr_wdata[1]
  PIN csr_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1299.93 1858.56 1300.23 1859.76 ;
    END
  END csr_wdata[20]
  PIN csr_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1304.73 1858.56 1305.03 1859.76 ;
    END
  END csr_wdata[21]
  PIN csr_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1309.53 1858.56 1309.83 1859.76 ;
    END
  END csr_wdata[22]
  PIN csr_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1314.33 1858.56 1314.63 1859.76 ;
    END
  END csr_wdata[23]
  PIN csr_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1319.13 1858.56 1319.43 1859.76 ;
    END
  END csr_wdata[24]
  PIN csr_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1323.93 1858.56 1324.23 1859.76 ;
    END
  END csr_wdata[25]
  PIN csr_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1328.73 1858.56 1329.03 1859.76 ;
    END
  END csr_wdata[26]
  PIN csr_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1333.53 1858.56 1333.83 1859.76 ;
    END
  END csr_wdata[27]
  PIN csr_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1338.33 1858.56 1338.63 1859.76 ;
    END
  END csr_wdata[28]
  PIN csr_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1343.13 1858.56 1343.43 1859.76 ;
    END
  END csr_wdata[29]
  PIN csr_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1213.53 1858.56 1213.83 1859.76 ;
    END
  END csr_wdata[2]
  PIN csr_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1347.93 1858.56 1348.23 1859.76 ;
    END
  END csr_wdata[30]
  PIN csr_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1352.73 1858.56 1353.03 1859.76 ;
    END
  END csr_wdata[31]
  PIN csr_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1218.33 1858.56 1218.63 1859.76 ;
    END
  END csr_wdata[3]
  PIN csr_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1223.13 1858.56 1223.43 1859.76 ;
    END
  END csr_wdata[4]
  PIN csr_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1227.93 1858.56 1228.23 1859.76 ;
    END
  END csr_wdata[5]
  PIN csr_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1232.73 1858.56 1233.03 1859.76 ;
    END
  END csr_wdata[6]
  PIN csr_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1237.53 1858.56 1237.83 1859.76 ;
    END
  END csr_wdata[7]
  PIN csr_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1242.33 1858.56 1242.63 1859.76 ;
    END
  END csr_wdata[8]
  PIN csr_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1247.13 1858.56 1247.43 1859.76 ;
    END
  END csr_wdata[9]
  PIN csr_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1170.33 1858.56 1170.63 1859.76 ;
    END
  END csr_write
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 857.25 2790.24 858.45 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 929.49 2790.24 930.69 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 936.63 2790.24 937.83 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 943.77 2790.24 944.97 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 951.33 2790.24 952.53 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 958.47 2790.24 959.67 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 965.61 2790.24 966.81 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 972.75 2790.24 973.95 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 979.89 2790.24 981.09 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 987.45 2790.24 988.65 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 994.59 2790.24 995.79 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 864.39 2790.24 865.59 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 1001.73 2790.24 1002.93 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 1008.87 2790.24 1010.07 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 1016.01 2790.24 1017.21 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 1023.57 2790.24 1024.77 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 1030.71 2790.24 1031.91 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 1037.85 2790.24 1039.05 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 1044.99 2790.24 1046.19 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 1052.13 2790.24 1053.33 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 1059.69 2790.24 1060.89 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 1066.83 2790.24 1068.03 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 871.53 2790.24 872.73 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 1073.97 2790.24 1075.17 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 1081.11 2790.24 1082.31 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 879.09 2790.24 880.29 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 886.23 2790.24 887.43 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 893.37 2790.24 894.57 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 900.51 2790.24 901.71 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 907.65 2790.24 908.85 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 915.21 2790.24 916.41 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 922.35 2790.24 923.55 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 792.15 2790.24 793.35 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 777.87 2790.24 779.07 ;
    END
  END m_axis_tready
  PIN m_axis_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 799.29 2790.24 800.49 ;
    END
  END m_axis_tuser[0]
  PIN m_axis_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 806.85 2790.24 808.05 ;
    END
  END m_axis_tuser[1]
  PIN m_axis_tuser[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 813.99 2790.24 815.19 ;
    END
  END m_axis_tuser[2]
  PIN m_axis_tuser[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 821.13 2790.24 822.33 ;
    END
  END m_axis_tuser[3]
  PIN m_axis_tuser[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 828.27 2790.24 829.47 ;
    END
  END m_axis_tuser[4]
  PIN m_axis_tuser[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 835.41 2790.24 836.61 ;
    END
  END m_axis_tuser[5]
  PIN m_axis_tuser[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 842.97 2790.24 844.17 ;
    END
  END m_axis_tuser[6]
  PIN m_axis_tuser[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 850.11 2790.24 851.31 ;
    END
  END m_axis_tuser[7]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2789.94 785.01 2790.24 786.21 ;
    END
  END m_axis_tvalid
  PIN rc_hard[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 835.41 0.3 836.61 ;
    END
  END rc_hard[0]
  PIN rc_hard[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 847.17 0.3 848.37 ;
    END
  END rc_hard[1]
  PIN rc_hard[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 858.93 0.3 860.13 ;
    END
  END rc_hard[2]
  PIN rc_hard[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 870.69 0.3 871.89 ;
    END
  END rc_hard[3]
  PIN rc_hard[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 882.45 0.3 883.65 ;
    END
  END rc_hard[4]
  PIN rc_hard[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 894.21 0.3 895.41 ;
    END
  END rc_hard[5]
  PIN rc_hard[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 905.97 0.3 907.17 ;
    END
  END rc_hard[6]
  PIN rc_hard[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 917.73 0.3 918.93 ;
    END
  END rc_hard[7]
  PIN rc_reliability[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1023.57 0.3 1024.77 ;
    END
  END rc_reliability[0]
  PIN rc_reliability[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1035.33 0.3 1036.53 ;
    END
  END rc_reliability[1]
  PIN rc_reliability[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1047.09 0.3 1048.29 ;
    END
  END rc_reliability[2]
  PIN rc_reliability[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1058.85 0.3 1060.05 ;
    END
  END rc_reliability[3]
  PIN rc_row_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 823.65 0.3 824.85 ;
    END
  END rc_row_start
  PIN rc_second[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 929.49 0.3 930.69 ;
    END
  END rc_second[0]
  PIN rc_second[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 941.25 0.3 942.45 ;
    END
  END rc_second[1]
  PIN rc_second[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 953.01 0.3 954.21 ;
    END
  END rc_second[2]
  PIN rc_second[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 964.77 0.3 965.97 ;
    END
  END rc_second[3]
  PIN rc_second[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 976.53 0.3 977.73 ;
    END
  END rc_second[4]
  PIN rc_second[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 988.29 0.3 989.49 ;
    END
  END rc_second[5]
  PIN rc_second[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1000.05 0.3 1001.25 ;
    END
  END rc_second[6]
  PIN rc_second[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1011.81 0.3 1013.01 ;
    END
  END rc_second[7]
  PIN rc_set_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 811.89 0.3 813.09 ;
    END
  END rc_set_start
  PIN rc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 800.13 0.3 801.33 ;
    END
  END rc_valid
  PIN reg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1385.85 1858.56 1386.15 1859.76 ;
    END
  END reg_clk
  PIN reg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1376.25 1858.56 1376.55 1859.76 ;
    END
  END reg_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1480.41 0 1480.71 1.2 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  209.37 0 209.67 1.2 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  602.97 0 603.27 1.2 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  996.57 0 996.87 1.2 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1390.17 0 1390.47 1.2 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1783.77 0 1784.07 1.2 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2177.37 0 2177.67 1.2 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2571.45 0 2571.75 1.2 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1500.09 0 1500.39 1.2 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  218.97 0 219.27 1.2 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  613.05 0 613.35 1.2 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1006.65 0 1006.95 1.2 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1400.25 0 1400.55 1.2 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1793.85 0 1794.15 1.2 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2187.45 0 2187.75 1.2 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2581.05 0 2581.35 1.2 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1510.17 0 1510.47 1.2 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1490.01 0 1490.31 1.2 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2755.78 1858.12 2759.78 1859.76 ;
        RECT  2755.78 0 2759.78 1.64 ;
        RECT  2755.78 0 2759.78 1859.76 ;
        RECT  2680.18 1858.12 2684.18 1859.76 ;
        RECT  2680.18 0 2684.18 1.64 ;
        RECT  2680.18 0 2684.18 1859.76 ;
        RECT  2604.58 1858.12 2608.58 1859.76 ;
        RECT  2604.58 0 2608.58 1.64 ;
        RECT  2604.58 0 2608.58 1859.76 ;
        RECT  2528.98 1858.12 2532.98 1859.76 ;
        RECT  2528.98 0 2532.98 1.64 ;
        RECT  2528.98 0 2532.98 1859.76 ;
        RECT  2453.38 1858.12 2457.38 1859.76 ;
        RECT  2453.38 0 2457.38 1.64 ;
        RECT  2453.38 0 2457.38 1859.76 ;
        RECT  2377.78 1858.12 2381.78 1859.76 ;
        RECT  2377.78 0 2381.78 1.64 ;
        RECT  2377.78 0 2381.78 1859.76 ;
        RECT  2302.18 1858.12 2306.18 1859.76 ;
        RECT  2302.18 0 2306.18 1.64 ;
        RECT  2302.18 0 2306.18 1859.76 ;
        RECT  2226.58 1858.12 2230.58 1859.76 ;
        RECT  2226.58 0 2230.58 1.64 ;
        RECT  2226.58 0 2230.58 1859.76 ;
        RECT  2150.98 1858.12 2154.98 1859.76 ;
        RECT  2150.98 0 2154.98 1.64 ;
        RECT  2150.98 0 2154.98 1859.76 ;
        RECT  2075.38 1858.12 2079.38 1859.76 ;
        RECT  2075.38 0 2079.38 1.64 ;
        RECT  2075.38 0 2079.38 1859.76 ;
        RECT  1999.78 1858.12 2003.78 1859.76 ;
        RECT  1999.78 0 2003.78 1.64 ;
        RECT  1999.78 0 2003.78 1859.76 ;
        RECT  1924.18 1858.12 1928.18 1859.76 ;
        RECT  1924.18 0 1928.18 1.64 ;
        RECT  1924.18 0 1928.18 1859.76 ;
        RECT  1848.58 1858.12 1852.58 1859.76 ;
        RECT  1848.58 0 1852.58 1.64 ;
        RECT  1848.58 0 1852.58 1859.76 ;
        RECT  1772.98 1858.12 1776.98 1859.76 ;
        RECT  1772.98 0 1776.98 1.64 ;
        RECT  1772.98 0 1776.98 1859.76 ;
        RECT  1697.38 1858.12 1701.38 1859.76 ;
        RECT  1697.38 0 1701.38 1.64 ;
        RECT  1697.38 0 1701.38 1859.76 ;
        RECT  1621.78 1858.12 1625.78 1859.76 ;
        RECT  1621.78 0 1625.78 1.64 ;
        RECT  1621.78 0 1625.78 1859.76 ;
        RECT  1546.18 1858.12 1550.18 1859.76 ;
        RECT  1546.18 0 1550.18 1.64 ;
        RECT  1546.18 0 1550.18 1859.76 ;
        RECT  1470.58 1858.12 1474.58 1859.76 ;
        RECT  1470.58 0 1474.58 1.64 ;
        RECT  1470.58 0 1474.58 1859.76 ;
        RECT  1394.98 1858.12 1398.98 1859.76 ;
        RECT  1394.98 0 1398.98 1.64 ;
        RECT  1394.98 0 1398.98 1859.76 ;
        RECT  1319.38 1858.12 1323.38 1859.76 ;
        RECT  1319.38 0 1323.38 1.64 ;
        RECT  1319.38 0 1323.38 1859.76 ;
        RECT  1243.78 1858.12 1247.78 1859.76 ;
        RECT  1243.78 0 1247.78 1.64 ;
        RECT  1243.78 0 1247.78 1859.76 ;
        RECT  1168.18 1858.12 1172.18 1859.76 ;
        RECT  1168.18 0 1172.18 1.64 ;
        RECT  1168.18 0 1172.18 1859.76 ;
        RECT  1092.58 1858.12 1096.58 1859.76 ;
        RECT  1092.58 0 1096.58 1.64 ;
        RECT  1092.58 0 1096.58 1859.76 ;
        RECT  1016.98 1858.12 1020.98 1859.76 ;
        RECT  1016.98 0 1020.98 1.64 ;
        RECT  1016.98 0 1020.98 1859.76 ;
        RECT  941.38 1858.12 945.38 1859.76 ;
        RECT  941.38 0 945.38 1.64 ;
        RECT  941.38 0 945.38 1859.76 ;
        RECT  865.78 1858.12 869.78 1859.76 ;
        RECT  865.78 0 869.78 1.64 ;
        RECT  865.78 0 869.78 1859.76 ;
        RECT  790.18 1858.12 794.18 1859.76 ;
        RECT  790.18 0 794.18 1.64 ;
        RECT  790.18 0 794.18 1859.76 ;
        RECT  714.58 1858.12 718.58 1859.76 ;
        RECT  714.58 0 718.58 1.64 ;
        RECT  714.58 0 718.58 1859.76 ;
        RECT  638.98 1858.12 642.98 1859.76 ;
        RECT  638.98 0 642.98 1.64 ;
        RECT  638.98 0 642.98 1859.76 ;
        RECT  563.38 1858.12 567.38 1859.76 ;
        RECT  563.38 0 567.38 1.64 ;
        RECT  563.38 0 567.38 1859.76 ;
        RECT  487.78 1858.12 491.78 1859.76 ;
        RECT  487.78 0 491.78 1.64 ;
        RECT  487.78 0 491.78 1859.76 ;
        RECT  412.18 1858.12 416.18 1859.76 ;
        RECT  412.18 0 416.18 1.64 ;
        RECT  412.18 0 416.18 1859.76 ;
        RECT  336.58 1858.12 340.58 1859.76 ;
        RECT  336.58 0 340.58 1.64 ;
        RECT  336.58 0 340.58 1859.76 ;
        RECT  260.98 1858.12 264.98 1859.76 ;
        RECT  260.98 0 264.98 1.64 ;
        RECT  260.98 0 264.98 1859.76 ;
        RECT  185.38 1858.12 189.38 1859.76 ;
        RECT  185.38 0 189.38 1.64 ;
        RECT  185.38 0 189.38 1859.76 ;
        RECT  109.78 1858.12 113.78 1859.76 ;
        RECT  109.78 0 113.78 1.64 ;
        RECT  109.78 0 113.78 1859.76 ;
        RECT  34.18 1858.12 38.18 1859.76 ;
        RECT  34.18 0 38.18 1.64 ;
        RECT  34.18 0 38.18 1859.76 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  42.78 604.17 46.78 764.19 ;
        RECT  2717.98 1858.12 2721.98 1859.76 ;
        RECT  2717.98 0 2721.98 1.64 ;
        RECT  2717.98 0 2721.98 1859.76 ;
        RECT  2642.38 1858.12 2646.38 1859.76 ;
        RECT  2642.38 0 2646.38 1.64 ;
        RECT  2642.38 0 2646.38 1859.76 ;
        RECT  2566.78 1858.12 2570.78 1859.76 ;
        RECT  2566.78 0 2570.78 1.64 ;
        RECT  2566.78 0 2570.78 1859.76 ;
        RECT  2491.18 1858.12 2495.18 1859.76 ;
        RECT  2491.18 0 2495.18 1.64 ;
        RECT  2491.18 0 2495.18 1859.76 ;
        RECT  2415.58 1858.12 2419.58 1859.76 ;
        RECT  2415.58 0 2419.58 1.64 ;
        RECT  2415.58 0 2419.58 1859.76 ;
        RECT  2339.98 1858.12 2343.98 1859.76 ;
        RECT  2339.98 0 2343.98 1.64 ;
        RECT  2339.98 0 2343.98 1859.76 ;
        RECT  2264.38 1858.12 2268.38 1859.76 ;
        RECT  2264.38 0 2268.38 1.64 ;
        RECT  2264.38 0 2268.38 1859.76 ;
        RECT  2188.78 1858.12 2192.78 1859.76 ;
        RECT  2188.78 0 2192.78 1.64 ;
        RECT  2188.78 0 2192.78 1859.76 ;
        RECT  2113.18 1858.12 2117.18 1859.76 ;
        RECT  2113.18 0 2117.18 1.64 ;
        RECT  2113.18 0 2117.18 1859.76 ;
        RECT  2037.58 1858.12 2041.58 1859.76 ;
        RECT  2037.58 0 2041.58 1.64 ;
        RECT  2037.58 0 2041.58 1859.76 ;
        RECT  1961.98 1858.12 1965.98 1859.76 ;
        RECT  1961.98 0 1965.98 1.64 ;
        RECT  1961.98 0 1965.98 1859.76 ;
        RECT  1886.38 1858.12 1890.38 1859.76 ;
        RECT  1886.38 0 1890.38 1.64 ;
        RECT  1886.38 0 1890.38 1859.76 ;
        RECT  1810.78 1858.12 1814.78 1859.76 ;
        RECT  1810.78 0 1814.78 1.64 ;
        RECT  1810.78 0 1814.78 1859.76 ;
        RECT  1735.18 1858.12 1739.18 1859.76 ;
        RECT  1735.18 0 1739.18 1.64 ;
        RECT  1735.18 0 1739.18 1859.76 ;
        RECT  1659.58 1858.12 1663.58 1859.76 ;
        RECT  1659.58 0 1663.58 1.64 ;
        RECT  1659.58 0 1663.58 1859.76 ;
        RECT  1583.98 1858.12 1587.98 1859.76 ;
        RECT  1583.98 0 1587.98 1.64 ;
        RECT  1583.98 0 1587.98 1859.76 ;
        RECT  1508.38 1858.12 1512.38 1859.76 ;
        RECT  1508.38 0 1512.38 1.64 ;
        RECT  1508.38 0 1512.38 1859.76 ;
        RECT  1432.78 1858.12 1436.78 1859.76 ;
        RECT  1432.78 0 1436.78 1.64 ;
        RECT  1432.78 0 1436.78 1859.76 ;
        RECT  1357.18 1858.12 1361.18 1859.76 ;
        RECT  1357.18 0 1361.18 1.64 ;
        RECT  1357.18 0 1361.18 1859.76 ;
        RECT  1281.58 1858.12 1285.58 1859.76 ;
        RECT  1281.58 0 1285.58 1.64 ;
        RECT  1281.58 0 1285.58 1859.76 ;
        RECT  1205.98 1858.12 1209.98 1859.76 ;
        RECT  1205.98 0 1209.98 1.64 ;
        RECT  1205.98 0 1209.98 1859.76 ;
        RECT  1130.38 1858.12 1134.38 1859.76 ;
        RECT  1130.38 0 1134.38 1.64 ;
        RECT  1130.38 0 1134.38 1859.76 ;
        RECT  1054.78 1858.12 1058.78 1859.76 ;
        RECT  1054.78 0 1058.78 1.64 ;
        RECT  1054.78 0 1058.78 1859.76 ;
        RECT  979.18 1858.12 983.18 1859.76 ;
        RECT  979.18 0 983.18 1.64 ;
        RECT  979.18 0 983.18 1859.76 ;
        RECT  903.58 1858.12 907.58 1859.76 ;
        RECT  903.58 0 907.58 1.64 ;
        RECT  903.58 0 907.58 1859.76 ;
        RECT  827.98 1858.12 831.98 1859.76 ;
        RECT  827.98 0 831.98 1.64 ;
        RECT  827.98 0 831.98 1859.76 ;
        RECT  752.38 1858.12 756.38 1859.76 ;
        RECT  752.38 0 756.38 1.64 ;
        RECT  752.38 0 756.38 1859.76 ;
        RECT  676.78 1858.12 680.78 1859.76 ;
        RECT  676.78 0 680.78 1.64 ;
        RECT  676.78 0 680.78 1859.76 ;
        RECT  601.18 1858.12 605.18 1859.76 ;
        RECT  601.18 0 605.18 1.64 ;
        RECT  601.18 0 605.18 1859.76 ;
        RECT  525.58 1858.12 529.58 1859.76 ;
        RECT  525.58 0 529.58 1.64 ;
        RECT  525.58 0 529.58 1859.76 ;
        RECT  449.98 1858.12 453.98 1859.76 ;
        RECT  449.98 0 453.98 1.64 ;
        RECT  449.98 0 453.98 1859.76 ;
        RECT  374.38 1858.12 378.38 1859.76 ;
        RECT  374.38 0 378.38 1.64 ;
        RECT  374.38 0 378.38 1859.76 ;
        RECT  298.78 1858.12 302.78 1859.76 ;
        RECT  298.78 0 302.78 1.64 ;
        RECT  298.78 0 302.78 1859.76 ;
        RECT  223.18 1858.12 227.18 1859.76 ;
        RECT  223.18 0 227.18 1.64 ;
        RECT  223.18 0 227.18 1859.76 ;
        RECT  147.58 1858.12 151.58 1859.76 ;
        RECT  147.58 0 151.58 1.64 ;
        RECT  147.58 0 151.58 1859.76 ;
        RECT  71.98 1858.12 75.98 1859.76 ;
        RECT  71.98 0 75.98 1.64 ;
        RECT  71.98 0 75.98 1859.76 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2790.24 1859.76 ;
    LAYER Metal2 ;
     RECT  0 0 2790.24 1859.76 ;
    LAYER Metal3 ;
     RECT  0 0 2790.24 1859.76 ;
    LAYER Metal4 ;
     RECT  0 0 2790.24 1859.76 ;
    LAYER Metal5 ;
     RECT  0 0 2790.24 1859.76 ;
    LAYER TopMetal1 ;
     RECT  0 0 2790.24 1859.76 ;
  END
END whydah_ecc
END LIBRARY
