# Generated from the final layout by make views and copied into views/ by make views-commit.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO macsec_ingress
  FOREIGN macsec_ingress 0 0 ;
  CLASS BLOCK ;
  SIZE 2801.28 BY 2154.6 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  83.37 0 83.67 1 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  401.66 0 401.86 0.72 ;
    END
  END core_rst_n
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 989 2801.28 989.2 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1077.2 2801.28 1077.4 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1121.3 2801.28 1121.5 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1157 2801.28 1157.2 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1127.6 2801.28 1127.8 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1146.5 2801.28 1146.7 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1068.8 2801.28 1069 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1066.7 2801.28 1066.9 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1081.4 2801.28 1081.6 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1064.6 2801.28 1064.8 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1125.5 2801.28 1125.7 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1060.4 2801.28 1060.6 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1083.5 2801.28 1083.7 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1070.9 2801.28 1071.1 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1056.2 2801.28 1056.4 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1148.6 2801.28 1148.8 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1085.6 2801.28 1085.8 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1052 2801.28 1052.2 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1133.9 2801.28 1134.1 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1047.8 2801.28 1048 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1129.7 2801.28 1129.9 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1045.7 2801.28 1045.9 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1043.6 2801.28 1043.8 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1104.5 2801.28 1104.7 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1089.8 2801.28 1090 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1131.8 2801.28 1132 ;
    END
  END m_axis_tdata[32]
  PIN m_axis_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1037.3 2801.28 1037.5 ;
    END
  END m_axis_tdata[33]
  PIN m_axis_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1150.7 2801.28 1150.9 ;
    END
  END m_axis_tdata[34]
  PIN m_axis_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1091.9 2801.28 1092.1 ;
    END
  END m_axis_tdata[35]
  PIN m_axis_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1035.2 2801.28 1035.4 ;
    END
  END m_axis_tdata[36]
  PIN m_axis_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1159.1 2801.28 1159.3 ;
    END
  END m_axis_tdata[37]
  PIN m_axis_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1031 2801.28 1031.2 ;
    END
  END m_axis_tdata[38]
  PIN m_axis_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1094 2801.28 1094.2 ;
    END
  END m_axis_tdata[39]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1073 2801.28 1073.2 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1024.7 2801.28 1024.9 ;
    END
  END m_axis_tdata[40]
  PIN m_axis_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1136 2801.28 1136.2 ;
    END
  END m_axis_tdata[41]
  PIN m_axis_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1096.1 2801.28 1096.3 ;
    END
  END m_axis_tdata[42]
  PIN m_axis_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1110.8 2801.28 1111 ;
    END
  END m_axis_tdata[43]
  PIN m_axis_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1018.4 2801.28 1018.6 ;
    END
  END m_axis_tdata[44]
  PIN m_axis_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1016.3 2801.28 1016.5 ;
    END
  END m_axis_tdata[45]
  PIN m_axis_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1098.2 2801.28 1098.4 ;
    END
  END m_axis_tdata[46]
  PIN m_axis_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1152.8 2801.28 1153 ;
    END
  END m_axis_tdata[47]
  PIN m_axis_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1014.2 2801.28 1014.4 ;
    END
  END m_axis_tdata[48]
  PIN m_axis_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1041.5 2801.28 1041.7 ;
    END
  END m_axis_tdata[49]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1100.3 2801.28 1100.5 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1028.9 2801.28 1029.1 ;
    END
  END m_axis_tdata[50]
  PIN m_axis_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1138.1 2801.28 1138.3 ;
    END
  END m_axis_tdata[51]
  PIN m_axis_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1010 2801.28 1010.2 ;
    END
  END m_axis_tdata[52]
  PIN m_axis_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1102.4 2801.28 1102.6 ;
    END
  END m_axis_tdata[53]
  PIN m_axis_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1007.9 2801.28 1008.1 ;
    END
  END m_axis_tdata[54]
  PIN m_axis_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1163.3 2801.28 1163.5 ;
    END
  END m_axis_tdata[55]
  PIN m_axis_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1005.8 2801.28 1006 ;
    END
  END m_axis_tdata[56]
  PIN m_axis_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1154.9 2801.28 1155.1 ;
    END
  END m_axis_tdata[57]
  PIN m_axis_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1062.5 2801.28 1062.7 ;
    END
  END m_axis_tdata[58]
  PIN m_axis_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1079.3 2801.28 1079.5 ;
    END
  END m_axis_tdata[59]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1140.2 2801.28 1140.4 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1106.6 2801.28 1106.8 ;
    END
  END m_axis_tdata[60]
  PIN m_axis_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1075.1 2801.28 1075.3 ;
    END
  END m_axis_tdata[61]
  PIN m_axis_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1003.7 2801.28 1003.9 ;
    END
  END m_axis_tdata[62]
  PIN m_axis_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1054.1 2801.28 1054.3 ;
    END
  END m_axis_tdata[63]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1108.7 2801.28 1108.9 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 999.5 2801.28 999.7 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1117.1 2801.28 1117.3 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1039.4 2801.28 1039.6 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tkeep[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1161.2 2801.28 1161.4 ;
    END
  END m_axis_tkeep[0]
  PIN m_axis_tkeep[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1001.6 2801.28 1001.8 ;
    END
  END m_axis_tkeep[1]
  PIN m_axis_tkeep[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1033.1 2801.28 1033.3 ;
    END
  END m_axis_tkeep[2]
  PIN m_axis_tkeep[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1142.3 2801.28 1142.5 ;
    END
  END m_axis_tkeep[3]
  PIN m_axis_tkeep[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1112.9 2801.28 1113.1 ;
    END
  END m_axis_tkeep[4]
  PIN m_axis_tkeep[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1020.5 2801.28 1020.7 ;
    END
  END m_axis_tkeep[5]
  PIN m_axis_tkeep[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1049.9 2801.28 1050.1 ;
    END
  END m_axis_tkeep[6]
  PIN m_axis_tkeep[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1012.1 2801.28 1012.3 ;
    END
  END m_axis_tkeep[7]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1115 2801.28 1115.2 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 997.4 2801.28 997.6 ;
    END
  END m_axis_tready
  PIN m_axis_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 995.3 2801.28 995.5 ;
    END
  END m_axis_tuser[0]
  PIN m_axis_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 993.2 2801.28 993.4 ;
    END
  END m_axis_tuser[1]
  PIN m_axis_tuser[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1144.4 2801.28 1144.6 ;
    END
  END m_axis_tuser[2]
  PIN m_axis_tuser[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1022.6 2801.28 1022.8 ;
    END
  END m_axis_tuser[3]
  PIN m_axis_tuser[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1123.4 2801.28 1123.6 ;
    END
  END m_axis_tuser[4]
  PIN m_axis_tuser[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1087.7 2801.28 1087.9 ;
    END
  END m_axis_tuser[5]
  PIN m_axis_tuser[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1119.2 2801.28 1119.4 ;
    END
  END m_axis_tuser[6]
  PIN m_axis_tuser[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1058.3 2801.28 1058.5 ;
    END
  END m_axis_tuser[7]
  PIN m_axis_tuser[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 1026.8 2801.28 1027 ;
    END
  END m_axis_tuser[8]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2800.56 991.1 2801.28 991.3 ;
    END
  END m_axis_tvalid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  540.86 0 541.06 0.72 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  538.46 0 538.66 0.72 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  536.06 0 536.26 0.72 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  533.66 0 533.86 0.72 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  531.26 0 531.46 0.72 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  528.86 0 529.06 0.72 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  526.46 0 526.66 0.72 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  524.06 0 524.26 0.72 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  521.66 0 521.86 0.72 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  519.26 0 519.46 0.72 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  516.86 0 517.06 0.72 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  514.46 0 514.66 0.72 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  512.06 0 512.26 0.72 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  509.66 0 509.86 0.72 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  507.26 0 507.46 0.72 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  504.86 0 505.06 0.72 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  502.46 0 502.66 0.72 ;
    END
  END ring_in_data[9]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  500.06 0 500.26 0.72 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  497.66 0 497.86 0.72 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  495.26 0 495.46 0.72 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  492.86 0 493.06 0.72 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  490.46 0 490.66 0.72 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  488.06 0 488.26 0.72 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  485.66 0 485.86 0.72 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  483.26 0 483.46 0.72 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  480.86 0 481.06 0.72 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  478.46 0 478.66 0.72 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  476.06 0 476.26 0.72 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  473.66 0 473.86 0.72 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  471.26 0 471.46 0.72 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  468.86 0 469.06 0.72 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  466.46 0 466.66 0.72 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  464.06 0 464.26 0.72 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  461.66 0 461.86 0.72 ;
    END
  END ring_out_data[9]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  459.26 0 459.46 0.72 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  456.86 0 457.06 0.72 ;
    END
  END ring_rst_n
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1157 0.72 1157.2 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1077.2 0.72 1077.4 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1037.3 0.72 1037.5 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1081.4 0.72 1081.6 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1014.2 0.72 1014.4 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1035.2 0.72 1035.4 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1085.6 0.72 1085.8 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1087.7 0.72 1087.9 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1073 0.72 1073.2 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1089.8 0.72 1090 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1033.1 0.72 1033.3 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1003.7 0.72 1003.9 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1070.9 0.72 1071.1 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1096.1 0.72 1096.3 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1098.2 0.72 1098.4 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1031 0.72 1031.2 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1068.8 0.72 1069 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1012.1 0.72 1012.3 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1104.5 0.72 1104.7 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1052 0.72 1052.2 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1028.9 0.72 1029.1 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1108.7 0.72 1108.9 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1110.8 0.72 1111 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1024.7 0.72 1024.9 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1064.6 0.72 1064.8 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1026.8 0.72 1027 ;
    END
  END s_axis_tdata[32]
  PIN s_axis_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1094 0.72 1094.2 ;
    END
  END s_axis_tdata[33]
  PIN s_axis_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1119.2 0.72 1119.4 ;
    END
  END s_axis_tdata[34]
  PIN s_axis_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1062.5 0.72 1062.7 ;
    END
  END s_axis_tdata[35]
  PIN s_axis_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1121.3 0.72 1121.5 ;
    END
  END s_axis_tdata[36]
  PIN s_axis_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1010 0.72 1010.2 ;
    END
  END s_axis_tdata[37]
  PIN s_axis_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1102.4 0.72 1102.6 ;
    END
  END s_axis_tdata[38]
  PIN s_axis_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 999.5 0.72 999.7 ;
    END
  END s_axis_tdata[39]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1112.9 0.72 1113.1 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1123.4 0.72 1123.6 ;
    END
  END s_axis_tdata[40]
  PIN s_axis_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1131.8 0.72 1132 ;
    END
  END s_axis_tdata[41]
  PIN s_axis_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1058.3 0.72 1058.5 ;
    END
  END s_axis_tdata[42]
  PIN s_axis_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1133.9 0.72 1134.1 ;
    END
  END s_axis_tdata[43]
  PIN s_axis_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1022.6 0.72 1022.8 ;
    END
  END s_axis_tdata[44]
  PIN s_axis_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1136 0.72 1136.2 ;
    END
  END s_axis_tdata[45]
  PIN s_axis_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1056.2 0.72 1056.4 ;
    END
  END s_axis_tdata[46]
  PIN s_axis_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1115 0.72 1115.2 ;
    END
  END s_axis_tdata[47]
  PIN s_axis_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1075.1 0.72 1075.3 ;
    END
  END s_axis_tdata[48]
  PIN s_axis_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1007.9 0.72 1008.1 ;
    END
  END s_axis_tdata[49]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1054.1 0.72 1054.3 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1100.3 0.72 1100.5 ;
    END
  END s_axis_tdata[50]
  PIN s_axis_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1140.2 0.72 1140.4 ;
    END
  END s_axis_tdata[51]
  PIN s_axis_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1020.5 0.72 1020.7 ;
    END
  END s_axis_tdata[52]
  PIN s_axis_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1001.6 0.72 1001.8 ;
    END
  END s_axis_tdata[53]
  PIN s_axis_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1138.1 0.72 1138.3 ;
    END
  END s_axis_tdata[54]
  PIN s_axis_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1083.5 0.72 1083.7 ;
    END
  END s_axis_tdata[55]
  PIN s_axis_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1079.3 0.72 1079.5 ;
    END
  END s_axis_tdata[56]
  PIN s_axis_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1049.9 0.72 1050.1 ;
    END
  END s_axis_tdata[57]
  PIN s_axis_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1106.6 0.72 1106.8 ;
    END
  END s_axis_tdata[58]
  PIN s_axis_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1142.3 0.72 1142.5 ;
    END
  END s_axis_tdata[59]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1129.7 0.72 1129.9 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1047.8 0.72 1048 ;
    END
  END s_axis_tdata[60]
  PIN s_axis_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1125.5 0.72 1125.7 ;
    END
  END s_axis_tdata[61]
  PIN s_axis_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1018.4 0.72 1018.6 ;
    END
  END s_axis_tdata[62]
  PIN s_axis_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1150.7 0.72 1150.9 ;
    END
  END s_axis_tdata[63]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1045.7 0.72 1045.9 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1144.4 0.72 1144.6 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1146.5 0.72 1146.7 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1005.8 0.72 1006 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tkeep[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1043.6 0.72 1043.8 ;
    END
  END s_axis_tkeep[0]
  PIN s_axis_tkeep[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1117.1 0.72 1117.3 ;
    END
  END s_axis_tkeep[1]
  PIN s_axis_tkeep[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1154.9 0.72 1155.1 ;
    END
  END s_axis_tkeep[2]
  PIN s_axis_tkeep[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1127.6 0.72 1127.8 ;
    END
  END s_axis_tkeep[3]
  PIN s_axis_tkeep[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1041.5 0.72 1041.7 ;
    END
  END s_axis_tkeep[4]
  PIN s_axis_tkeep[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1152.8 0.72 1153 ;
    END
  END s_axis_tkeep[5]
  PIN s_axis_tkeep[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1016.3 0.72 1016.5 ;
    END
  END s_axis_tkeep[6]
  PIN s_axis_tkeep[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1060.4 0.72 1060.6 ;
    END
  END s_axis_tkeep[7]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1039.4 0.72 1039.6 ;
    END
  END s_axis_tlast
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1091.9 0.72 1092.1 ;
    END
  END s_axis_tready
  PIN s_axis_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1066.7 0.72 1066.9 ;
    END
  END s_axis_tuser
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1148.6 0.72 1148.8 ;
    END
  END s_axis_tvalid
  PIN scan_clk0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  454.46 0 454.66 0.72 ;
    END
  END scan_clk0
  PIN scan_clk1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  452.06 0 452.26 0.72 ;
    END
  END scan_clk1
  PIN scan_clk2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  449.66 0 449.86 0.72 ;
    END
  END scan_clk2
  PIN scan_clk3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  447.26 0 447.46 0.72 ;
    END
  END scan_clk3
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  444.86 0 445.06 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  104.06 0 104.26 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  106.46 0 106.66 0.72 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  108.86 0 109.06 0.72 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  111.26 0 111.46 0.72 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  113.66 0 113.86 0.72 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  116.06 0 116.26 0.72 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  118.46 0 118.66 0.72 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  120.86 0 121.06 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  123.26 0 123.46 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  125.66 0 125.86 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  128.06 0 128.26 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  130.46 0 130.66 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  132.86 0 133.06 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  135.26 0 135.46 0.72 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  137.66 0 137.86 0.72 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  140.06 0 140.26 0.72 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  442.46 0 442.66 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  440.06 0 440.26 0.72 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  437.66 0 437.86 0.72 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  435.26 0 435.46 0.72 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  432.86 0 433.06 0.72 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  430.46 0 430.66 0.72 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  428.06 0 428.26 0.72 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  425.66 0 425.86 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  423.26 0 423.46 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  420.86 0 421.06 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  418.46 0 418.66 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  416.06 0 416.26 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  413.66 0 413.86 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  411.26 0 411.46 0.72 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  408.86 0 409.06 0.72 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  406.46 0 406.66 0.72 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  404.06 0 404.26 0.72 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2633.44 7.7 2643.44 2146.9 ;
        RECT  2533.44 7.7 2543.44 2146.9 ;
        RECT  2433.44 7.7 2443.44 2146.9 ;
        RECT  2333.44 7.7 2343.44 2146.9 ;
        RECT  2233.44 7.7 2243.44 2146.9 ;
        RECT  2133.44 7.7 2143.44 2146.9 ;
        RECT  2033.44 7.7 2043.44 2146.9 ;
        RECT  1933.44 7.7 1943.44 2146.9 ;
        RECT  1833.44 7.7 1843.44 2146.9 ;
        RECT  1733.44 7.7 1743.44 2146.9 ;
        RECT  1633.44 7.7 1643.44 2146.9 ;
        RECT  1533.44 7.7 1543.44 2146.9 ;
        RECT  1433.44 7.7 1443.44 2146.9 ;
        RECT  1333.44 7.7 1343.44 2146.9 ;
        RECT  1233.44 7.7 1243.44 2146.9 ;
        RECT  1133.44 7.7 1143.44 2146.9 ;
        RECT  1033.44 7.7 1043.44 2146.9 ;
        RECT  933.44 7.7 943.44 2146.9 ;
        RECT  833.44 7.7 843.44 2146.9 ;
        RECT  733.44 7.7 743.44 2146.9 ;
        RECT  633.44 7.7 643.44 2146.9 ;
        RECT  533.44 7.7 543.44 2146.9 ;
        RECT  433.44 7.7 443.44 2146.9 ;
        RECT  333.44 7.7 343.44 2146.9 ;
        RECT  233.44 7.7 243.44 2146.9 ;
        RECT  133.44 7.7 143.44 2146.9 ;
        RECT  2756.84 7.7 2776.84 2146.9 ;
        RECT  24.44 7.7 44.44 2146.9 ;
      LAYER TopMetal2 ;
        RECT  24.44 2016.7 2776.84 2026.7 ;
        RECT  24.44 1916.7 2776.84 1926.7 ;
        RECT  24.44 1816.7 2776.84 1826.7 ;
        RECT  24.44 1716.7 2776.84 1726.7 ;
        RECT  24.44 1616.7 2776.84 1626.7 ;
        RECT  24.44 1516.7 2776.84 1526.7 ;
        RECT  24.44 1416.7 2776.84 1426.7 ;
        RECT  24.44 1316.7 2776.84 1326.7 ;
        RECT  24.44 1216.7 2776.84 1226.7 ;
        RECT  24.44 1116.7 2776.84 1126.7 ;
        RECT  24.44 1016.7 2776.84 1026.7 ;
        RECT  24.44 916.7 2776.84 926.7 ;
        RECT  24.44 816.7 2776.84 826.7 ;
        RECT  24.44 716.7 2776.84 726.7 ;
        RECT  24.44 616.7 2776.84 626.7 ;
        RECT  24.44 516.7 2776.84 526.7 ;
        RECT  24.44 416.7 2776.84 426.7 ;
        RECT  24.44 316.7 2776.84 326.7 ;
        RECT  24.44 216.7 2776.84 226.7 ;
        RECT  24.44 116.7 2776.84 126.7 ;
        RECT  24.44 2126.9 2776.84 2146.9 ;
        RECT  24.44 7.7 2776.84 27.7 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2718.44 32.7 2728.44 2121.9 ;
        RECT  2618.44 32.7 2628.44 2121.9 ;
        RECT  2518.44 32.7 2528.44 2121.9 ;
        RECT  2418.44 32.7 2428.44 2121.9 ;
        RECT  2318.44 32.7 2328.44 2121.9 ;
        RECT  2218.44 32.7 2228.44 2121.9 ;
        RECT  2118.44 32.7 2128.44 2121.9 ;
        RECT  2018.44 32.7 2028.44 2121.9 ;
        RECT  1918.44 32.7 1928.44 2121.9 ;
        RECT  1818.44 32.7 1828.44 2121.9 ;
        RECT  1718.44 32.7 1728.44 2121.9 ;
        RECT  1618.44 32.7 1628.44 2121.9 ;
        RECT  1518.44 32.7 1528.44 2121.9 ;
        RECT  1418.44 32.7 1428.44 2121.9 ;
        RECT  1318.44 32.7 1328.44 2121.9 ;
        RECT  1218.44 32.7 1228.44 2121.9 ;
        RECT  1118.44 32.7 1128.44 2121.9 ;
        RECT  1018.44 32.7 1028.44 2121.9 ;
        RECT  918.44 32.7 928.44 2121.9 ;
        RECT  818.44 32.7 828.44 2121.9 ;
        RECT  718.44 32.7 728.44 2121.9 ;
        RECT  618.44 32.7 628.44 2121.9 ;
        RECT  518.44 32.7 528.44 2121.9 ;
        RECT  418.44 32.7 428.44 2121.9 ;
        RECT  318.44 32.7 328.44 2121.9 ;
        RECT  218.44 32.7 228.44 2121.9 ;
        RECT  118.44 32.7 128.44 2121.9 ;
        RECT  2731.84 32.7 2751.84 2121.9 ;
        RECT  49.44 32.7 69.44 2121.9 ;
      LAYER TopMetal2 ;
        RECT  49.44 2001.7 2751.84 2011.7 ;
        RECT  49.44 1901.7 2751.84 1911.7 ;
        RECT  49.44 1801.7 2751.84 1811.7 ;
        RECT  49.44 1701.7 2751.84 1711.7 ;
        RECT  49.44 1601.7 2751.84 1611.7 ;
        RECT  49.44 1501.7 2751.84 1511.7 ;
        RECT  49.44 1401.7 2751.84 1411.7 ;
        RECT  49.44 1301.7 2751.84 1311.7 ;
        RECT  49.44 1201.7 2751.84 1211.7 ;
        RECT  49.44 1101.7 2751.84 1111.7 ;
        RECT  49.44 1001.7 2751.84 1011.7 ;
        RECT  49.44 901.7 2751.84 911.7 ;
        RECT  49.44 801.7 2751.84 811.7 ;
        RECT  49.44 701.7 2751.84 711.7 ;
        RECT  49.44 601.7 2751.84 611.7 ;
        RECT  49.44 501.7 2751.84 511.7 ;
        RECT  49.44 401.7 2751.84 411.7 ;
        RECT  49.44 301.7 2751.84 311.7 ;
        RECT  49.44 201.7 2751.84 211.7 ;
        RECT  49.44 101.7 2751.84 111.7 ;
        RECT  49.44 2101.9 2751.84 2121.9 ;
        RECT  49.44 32.7 2751.84 52.7 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2801.28 2154.6 ;
    LAYER Metal2 ;
     RECT  0 0 2801.28 2154.6 ;
    LAYER Metal3 ;
     RECT  0 0 2801.28 2154.6 ;
    LAYER Metal4 ;
     RECT  0 0 2801.28 2154.6 ;
    LAYER Metal5 ;
     RECT  0 0 2801.28 2154.6 ;
    LAYER TopMetal1 ;
     RECT  968.18 1077.36 973.1 1108.32 ;
     RECT  968.25 1103.47 973.03 1108.25 ;
     RECT  968.25 1077.43 973.03 1082.21 ;
     RECT  1786.7 1183.62 1791.62 1237.26 ;
     RECT  1786.77 1183.69 1791.55 1188.47 ;
     RECT  1786.77 1232.41 1791.55 1237.19 ;
     RECT  975.02 1060.56 979.94 1093.2 ;
     RECT  1412.78 946.32 1417.7 1061.7 ;
     RECT  1752.5 1068.12 1757.42 1187.28 ;
     RECT  975.09 1088.35 979.87 1093.13 ;
     RECT  975.09 1060.63 979.87 1065.41 ;
     RECT  1412.85 946.39 1417.63 951.17 ;
     RECT  1412.85 1056.85 1417.63 1061.63 ;
     RECT  1752.57 1068.19 1757.35 1072.97 ;
     RECT  1752.57 1182.43 1757.35 1187.21 ;
     RECT  85.82 60.12 90.74 1058.76 ;
     RECT  85.89 60.19 90.67 64.97 ;
     RECT  85.89 1053.91 90.67 1058.69 ;
     RECT  2393.18 952.2 2398.1 1202.4 ;
     RECT  2393.25 1197.55 2398.03 1202.33 ;
     RECT  2393.25 952.27 2398.03 957.05 ;
     RECT  487.1 361.26 492.02 787.02 ;
     RECT  605.66 793.86 610.58 1107.06 ;
     RECT  1296.5 1756.92 1301.42 1777.38 ;
     RECT  1294.22 1727.54 1301.42 1732.46 ;
     RECT  1296.5 1727.54 1301.42 1761.84 ;
     RECT  1294.22 1281.06 1299.14 1732.46 ;
     RECT  553.22 323.88 558.14 369.54 ;
     RECT  963.62 1102.14 968.54 1274.64 ;
     RECT  605.73 793.93 610.51 798.71 ;
     RECT  487.17 782.17 491.95 786.95 ;
     RECT  605.73 1102.21 610.51 1106.99 ;
     RECT  1294.29 1281.13 1299.07 1285.91 ;
     RECT  487.17 361.33 491.95 366.11 ;
     RECT  1296.57 1756.99 1301.35 1761.77 ;
     RECT  1296.57 1772.53 1301.35 1777.31 ;
     RECT  963.69 1102.21 968.47 1106.99 ;
     RECT  553.29 364.69 558.07 369.47 ;
     RECT  553.29 323.95 558.07 328.73 ;
     RECT  963.69 1269.79 968.47 1274.57 ;
     RECT  2210.78 1592.28 2215.7 1678.68 ;
     RECT  1864.22 1219.54 1871.42 1224.46 ;
     RECT  1866.5 1171.44 1871.42 1224.46 ;
     RECT  1465.22 642.24 1470.14 1179.72 ;
     RECT  1649.9 1831.54 1661.66 1836.46 ;
     RECT  1649.9 1831.54 1654.82 1887 ;
     RECT  1656.74 1534.32 1661.66 1836.46 ;
     RECT  1866.5 901.8 1871.42 1176.36 ;
     RECT  1864.22 1219.54 1869.14 1247.76 ;
     RECT  1864.22 1527.54 1871.42 1532.46 ;
     RECT  1864.22 1242.84 1869.14 1532.46 ;
     RECT  1866.5 1527.54 1871.42 1597.2 ;
     RECT  1953.14 373.44 1958.06 906.72 ;
     RECT  1866.57 1592.35 1871.35 1597.13 ;
     RECT  2210.85 1592.35 2215.63 1597.13 ;
     RECT  2210.85 1673.83 2215.63 1678.61 ;
     RECT  1465.29 1174.87 1470.07 1179.65 ;
     RECT  1649.97 1882.15 1654.75 1886.93 ;
     RECT  1866.57 901.87 1871.35 906.65 ;
     RECT  1866.57 1171.51 1871.35 1176.29 ;
     RECT  1953.21 373.51 1957.99 378.29 ;
     RECT  1953.21 901.87 1957.99 906.65 ;
     RECT  1465.29 642.31 1470.07 647.09 ;
     RECT  1656.81 1534.39 1661.59 1539.17 ;
     RECT  1864.29 1242.91 1869.07 1247.69 ;
     RECT  1866.57 1534.39 1871.35 1539.17 ;
     RECT  1004.66 1081.14 1009.58 1605.18 ;
     RECT  1508.54 934.98 1513.46 1086.9 ;
     RECT  1004.73 1600.33 1009.51 1605.11 ;
     RECT  1508.61 935.05 1513.39 939.83 ;
     RECT  1004.73 1081.21 1009.51 1085.99 ;
     RECT  1508.61 1082.05 1513.39 1086.83 ;
     RECT  1200.74 561.18 1205.66 605.58 ;
     RECT  1392.26 600.66 1397.18 929.82 ;
     RECT  1200.81 600.73 1205.59 605.51 ;
     RECT  1392.33 600.73 1397.11 605.51 ;
     RECT  1200.81 561.25 1205.59 566.03 ;
     RECT  1392.33 924.97 1397.11 929.75 ;
     RECT  562.34 474.66 567.26 561.9 ;
     RECT  562.41 474.73 567.19 479.51 ;
     RECT  562.41 557.05 567.19 561.83 ;
     RECT  1367.18 820.74 1372.1 892.02 ;
     RECT  1747.94 887.1 1752.86 1185.6 ;
     RECT  1367.25 887.17 1372.03 891.95 ;
     RECT  1748.01 887.17 1752.79 891.95 ;
     RECT  1367.25 820.81 1372.03 825.59 ;
     RECT  1748.01 1180.75 1752.79 1185.53 ;
     RECT  965.9 511.62 970.82 699.66 ;
     RECT  1362.62 696.42 1367.54 824.4 ;
     RECT  965.97 511.69 970.75 516.47 ;
     RECT  965.97 694.81 970.75 699.59 ;
     RECT  1362.69 696.49 1367.47 701.27 ;
     RECT  1362.69 819.55 1367.47 824.33 ;
     RECT  482.54 355.54 492.02 360.46 ;
     RECT  487.1 240.3 492.02 360.46 ;
     RECT  482.54 355.54 487.46 490.5 ;
     RECT  482.61 485.65 487.39 490.43 ;
     RECT  487.17 240.37 491.95 245.15 ;
     RECT  956.78 700.62 961.7 1079.76 ;
     RECT  956.85 700.69 961.63 705.47 ;
     RECT  956.85 1074.91 961.63 1079.69 ;
     RECT  466.58 63.9 471.5 591.3 ;
     RECT  466.65 63.97 471.43 68.75 ;
     RECT  466.65 586.45 471.43 591.23 ;
     RECT  765.26 632.16 770.18 1018.44 ;
     RECT  765.33 632.23 770.11 637.01 ;
     RECT  765.33 1013.59 770.11 1018.37 ;
     RECT  612.5 293.22 617.42 350.22 ;
     RECT  507.62 348.24 512.54 531.24 ;
     RECT  612.57 293.29 617.35 298.07 ;
     RECT  612.57 345.37 617.35 350.15 ;
     RECT  507.69 348.31 512.47 353.09 ;
     RECT  507.69 526.39 512.47 531.17 ;
  END
END macsec_ingress
END LIBRARY
