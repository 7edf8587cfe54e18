# Partition abstract with its pin window at the east end of the north edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rsd_line
  CLASS BLOCK ;
  FOREIGN rsd_line 0 0 ;
  SIZE 1618.56 BY 1020.6 ;
  PIN cfg_delay[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1380.00 1019.88 1380.20 1020.60 ;
    END
  END cfg_delay[0]
  PIN cfg_delay[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1382.00 1019.88 1382.20 1020.60 ;
    END
  END cfg_delay[10]
  PIN cfg_delay[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1384.00 1019.88 1384.20 1020.60 ;
    END
  END cfg_delay[11]
  PIN cfg_delay[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1386.00 1019.88 1386.20 1020.60 ;
    END
  END cfg_delay[12]
  PIN cfg_delay[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1388.00 1019.88 1388.20 1020.60 ;
    END
  END cfg_delay[1]
  PIN cfg_delay[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1390.00 1019.88 1390.20 1020.60 ;
    END
  END cfg_delay[2]
  PIN cfg_delay[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1392.00 1019.88 1392.20 1020.60 ;
    END
  END cfg_delay[3]
  PIN cfg_delay[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1394.00 1019.88 1394.20 1020.60 ;
    END
  END cfg_delay[4]
  PIN cfg_delay[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1396.00 1019.88 1396.20 1020.60 ;
    END
  END cfg_delay[5]
  PIN cfg_delay[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1398.00 1019.88 1398.20 1020.60 ;
    END
  END cfg_delay[6]
  PIN cfg_delay[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1400.00 1019.88 1400.20 1020.60 ;
    END
  END cfg_delay[7]
  PIN cfg_delay[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1402.00 1019.88 1402.20 1020.60 ;
    END
  END cfg_delay[8]
  PIN cfg_delay[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1404.00 1019.88 1404.20 1020.60 ;
    END
  END cfg_delay[9]
  PIN cfg_depth[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1406.00 1019.88 1406.20 1020.60 ;
    END
  END cfg_depth[0]
  PIN cfg_depth[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1408.00 1019.88 1408.20 1020.60 ;
    END
  END cfg_depth[1]
  PIN cfg_depth[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1410.00 1019.88 1410.20 1020.60 ;
    END
  END cfg_depth[2]
  PIN cfg_depth[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1412.00 1019.88 1412.20 1020.60 ;
    END
  END cfg_depth[3]
  PIN cfg_depth[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1414.00 1019.88 1414.20 1020.60 ;
    END
  END cfg_depth[4]
  PIN cfg_depth[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1416.00 1019.88 1416.20 1020.60 ;
    END
  END cfg_depth[5]
  PIN cfg_depth[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1418.00 1019.88 1418.20 1020.60 ;
    END
  END cfg_depth[6]
  PIN cfg_depth[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1420.00 1019.88 1420.20 1020.60 ;
    END
  END cfg_depth[7]
  PIN cfg_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1422.00 1019.88 1422.20 1020.60 ;
    END
  END cfg_enable
  PIN cfg_ileave[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1424.00 1019.88 1424.20 1020.60 ;
    END
  END cfg_ileave[0]
  PIN cfg_ileave[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1426.00 1019.88 1426.20 1020.60 ;
    END
  END cfg_ileave[1]
  PIN cfg_ileave[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1428.00 1019.88 1428.20 1020.60 ;
    END
  END cfg_ileave[2]
  PIN cfg_ileave[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1430.00 1019.88 1430.20 1020.60 ;
    END
  END cfg_ileave[3]
  PIN cfg_ileave[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1432.00 1019.88 1432.20 1020.60 ;
    END
  END cfg_ileave[4]
  PIN cfg_ileave[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1434.00 1019.88 1434.20 1020.60 ;
    END
  END cfg_ileave[5]
  PIN cfg_ileave[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1436.00 1019.88 1436.20 1020.60 ;
    END
  END cfg_ileave[6]
  PIN cfg_ileave[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1438.00 1019.88 1438.20 1020.60 ;
    END
  END cfg_ileave[7]
  PIN cfg_length[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1440.00 1019.88 1440.20 1020.60 ;
    END
  END cfg_length[0]
  PIN cfg_length[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1442.00 1019.88 1442.20 1020.60 ;
    END
  END cfg_length[1]
  PIN cfg_length[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1444.00 1019.88 1444.20 1020.60 ;
    END
  END cfg_length[2]
  PIN cfg_length[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1446.00 1019.88 1446.20 1020.60 ;
    END
  END cfg_length[3]
  PIN cfg_length[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1448.00 1019.88 1448.20 1020.60 ;
    END
  END cfg_length[4]
  PIN cfg_length[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1450.00 1019.88 1450.20 1020.60 ;
    END
  END cfg_length[5]
  PIN cfg_length[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1452.00 1019.88 1452.20 1020.60 ;
    END
  END cfg_length[6]
  PIN cfg_length[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1454.00 1019.88 1454.20 1020.60 ;
    END
  END cfg_length[7]
  PIN cfg_parity[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1456.00 1019.88 1456.20 1020.60 ;
    END
  END cfg_parity[0]
  PIN cfg_parity[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1458.00 1019.88 1458.20 1020.60 ;
    END
  END cfg_parity[1]
  PIN cfg_parity[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1460.00 1019.88 1460.20 1020.60 ;
    END
  END cfg_parity[2]
  PIN cfg_parity[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1462.00 1019.88 1462.20 1020.60 ;
    END
  END cfg_parity[3]
  PIN cfg_parity[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1464.00 1019.88 1464.20 1020.60 ;
    END
  END cfg_parity[4]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1466.00 1019.88 1466.20 1020.60 ;
    END
  END clk
  PIN ev_byte_fixed
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1468.00 1019.88 1468.20 1020.60 ;
    END
  END ev_byte_fixed
  PIN ev_codeword
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1470.00 1019.88 1470.20 1020.60 ;
    END
  END ev_codeword
  PIN ev_corrected
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1472.00 1019.88 1472.20 1020.60 ;
    END
  END ev_corrected
  PIN ev_erasure_drop
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1474.00 1019.88 1474.20 1020.60 ;
    END
  END ev_erasure_drop
  PIN ev_uncorrectable
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1476.00 1019.88 1476.20 1020.60 ;
    END
  END ev_uncorrectable
  PIN ev_verdict_missing
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1478.00 1019.88 1478.20 1020.60 ;
    END
  END ev_verdict_missing
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1480.00 1019.88 1480.20 1020.60 ;
    END
  END in_data[0]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1482.00 1019.88 1482.20 1020.60 ;
    END
  END in_data[1]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1484.00 1019.88 1484.20 1020.60 ;
    END
  END in_data[2]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1486.00 1019.88 1486.20 1020.60 ;
    END
  END in_data[3]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1488.00 1019.88 1488.20 1020.60 ;
    END
  END in_data[4]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1490.00 1019.88 1490.20 1020.60 ;
    END
  END in_data[5]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1492.00 1019.88 1492.20 1020.60 ;
    END
  END in_data[6]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1494.00 1019.88 1494.20 1020.60 ;
    END
  END in_data[7]
  PIN in_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1496.00 1019.88 1496.20 1020.60 ;
    END
  END in_first
  PIN in_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1498.00 1019.88 1498.20 1020.60 ;
    END
  END in_last
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1500.00 1019.88 1500.20 1020.60 ;
    END
  END in_ready
  PIN in_symbol[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1502.00 1019.88 1502.20 1020.60 ;
    END
  END in_symbol[0]
  PIN in_symbol[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1504.00 1019.88 1504.20 1020.60 ;
    END
  END in_symbol[1]
  PIN in_symbol[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1506.00 1019.88 1506.20 1020.60 ;
    END
  END in_symbol[2]
  PIN in_symbol[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1508.00 1019.88 1508.20 1020.60 ;
    END
  END in_symbol[3]
  PIN in_symbol[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1510.00 1019.88 1510.20 1020.60 ;
    END
  END in_symbol[4]
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1512.00 1019.88 1512.20 1020.60 ;
    END
  END in_valid
  PIN mbist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1514.00 1019.88 1514.20 1020.60 ;
    END
  END mbist_done
  PIN mbist_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1516.00 1019.88 1516.20 1020.60 ;
    END
  END mbist_en
  PIN mbist_fail
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1518.00 1019.88 1518.20 1020.60 ;
    END
  END mbist_fail
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1520.00 1019.88 1520.20 1020.60 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1522.00 1019.88 1522.20 1020.60 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1524.00 1019.88 1524.20 1020.60 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1526.00 1019.88 1526.20 1020.60 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1528.00 1019.88 1528.20 1020.60 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1530.00 1019.88 1530.20 1020.60 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1532.00 1019.88 1532.20 1020.60 ;
    END
  END out_data[15]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1534.00 1019.88 1534.20 1020.60 ;
    END
  END out_data[1]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1536.00 1019.88 1536.20 1020.60 ;
    END
  END out_data[2]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1538.00 1019.88 1538.20 1020.60 ;
    END
  END out_data[3]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1540.00 1019.88 1540.20 1020.60 ;
    END
  END out_data[4]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1542.00 1019.88 1542.20 1020.60 ;
    END
  END out_data[5]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1544.00 1019.88 1544.20 1020.60 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1546.00 1019.88 1546.20 1020.60 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1548.00 1019.88 1548.20 1020.60 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1550.00 1019.88 1550.20 1020.60 ;
    END
  END out_data[9]
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1552.00 1019.88 1552.20 1020.60 ;
    END
  END out_ready
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1554.00 1019.88 1554.20 1020.60 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1556.00 1019.88 1556.20 1020.60 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1558.00 1019.88 1558.20 1020.60 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1560.00 1019.88 1560.20 1020.60 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1562.00 1019.88 1562.20 1020.60 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1564.00 1019.88 1564.20 1020.60 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1566.00 1019.88 1566.20 1020.60 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1568.00 1019.88 1568.20 1020.60 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1570.00 1019.88 1570.20 1020.60 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1572.00 1019.88 1572.20 1020.60 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1574.00 1019.88 1574.20 1020.60 ;
    END
  END scan_out[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1576.00 1019.88 1576.20 1020.60 ;
    END
  END test_mode
  PIN vd_erased
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1578.00 1019.88 1578.20 1020.60 ;
    END
  END vd_erased
  PIN vd_symbol[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1580.00 1019.88 1580.20 1020.60 ;
    END
  END vd_symbol[0]
  PIN vd_symbol[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1582.00 1019.88 1582.20 1020.60 ;
    END
  END vd_symbol[1]
  PIN vd_symbol[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1584.00 1019.88 1584.20 1020.60 ;
    END
  END vd_symbol[2]
  PIN vd_symbol[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1586.00 1019.88 1586.20 1020.60 ;
    END
  END vd_symbol[3]
  PIN vd_symbol[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1588.00 1019.88 1588.20 1020.60 ;
    END
  END vd_symbol[4]
  PIN vd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1590.00 1019.88 1590.20 1020.60 ;
    END
  END vd_valid
  OBS
    LAYER Metal1 ;
      RECT 0 0 1618.56 1020.6 ;
    LAYER Metal2 ;
      RECT 0 0 1618.56 1020.6 ;
    LAYER Metal3 ;
      RECT 0 0 1618.56 1020.6 ;
    LAYER Metal4 ;
      RECT 0 0 1618.56 1020.6 ;
    LAYER Metal5 ;
      RECT 0 0 1618.56 1020.6 ;
  END
END rsd_line
END LIBRARY
