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
  SIZE 2796 BY 2150.82 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  82.89 0 83.19 1 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  399.26 0 399.46 0.72 ;
    END
  END core_rst_n
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1163.3 2796 1163.5 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1075.1 2796 1075.3 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1073 2796 1073.2 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1154.9 2796 1155.1 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1121.3 2796 1121.5 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1144.4 2796 1144.6 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1066.7 2796 1066.9 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1079.3 2796 1079.5 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1064.6 2796 1064.8 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1123.4 2796 1123.6 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1060.4 2796 1060.6 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1081.4 2796 1081.6 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1058.3 2796 1058.5 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1056.2 2796 1056.4 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1125.5 2796 1125.7 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1083.5 2796 1083.7 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1146.5 2796 1146.7 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1049.9 2796 1050.1 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1047.8 2796 1048 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1127.6 2796 1127.8 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1045.7 2796 1045.9 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1043.6 2796 1043.8 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1041.5 2796 1041.7 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1087.7 2796 1087.9 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1129.7 2796 1129.9 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1037.3 2796 1037.5 ;
    END
  END m_axis_tdata[32]
  PIN m_axis_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1035.2 2796 1035.4 ;
    END
  END m_axis_tdata[33]
  PIN m_axis_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1089.8 2796 1090 ;
    END
  END m_axis_tdata[34]
  PIN m_axis_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1033.1 2796 1033.3 ;
    END
  END m_axis_tdata[35]
  PIN m_axis_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1131.8 2796 1132 ;
    END
  END m_axis_tdata[36]
  PIN m_axis_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1028.9 2796 1029.1 ;
    END
  END m_axis_tdata[37]
  PIN m_axis_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1148.6 2796 1148.8 ;
    END
  END m_axis_tdata[38]
  PIN m_axis_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1026.8 2796 1027 ;
    END
  END m_axis_tdata[39]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1024.7 2796 1024.9 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1133.9 2796 1134.1 ;
    END
  END m_axis_tdata[40]
  PIN m_axis_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1094 2796 1094.2 ;
    END
  END m_axis_tdata[41]
  PIN m_axis_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1077.2 2796 1077.4 ;
    END
  END m_axis_tdata[42]
  PIN m_axis_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1054.1 2796 1054.3 ;
    END
  END m_axis_tdata[43]
  PIN m_axis_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1031 2796 1031.2 ;
    END
  END m_axis_tdata[44]
  PIN m_axis_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1096.1 2796 1096.3 ;
    END
  END m_axis_tdata[45]
  PIN m_axis_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1068.8 2796 1069 ;
    END
  END m_axis_tdata[46]
  PIN m_axis_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1157 2796 1157.2 ;
    END
  END m_axis_tdata[47]
  PIN m_axis_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1012.1 2796 1012.3 ;
    END
  END m_axis_tdata[48]
  PIN m_axis_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1098.2 2796 1098.4 ;
    END
  END m_axis_tdata[49]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1150.7 2796 1150.9 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1136 2796 1136.2 ;
    END
  END m_axis_tdata[50]
  PIN m_axis_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1110.8 2796 1111 ;
    END
  END m_axis_tdata[51]
  PIN m_axis_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1100.3 2796 1100.5 ;
    END
  END m_axis_tdata[52]
  PIN m_axis_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1010 2796 1010.2 ;
    END
  END m_axis_tdata[53]
  PIN m_axis_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1007.9 2796 1008.1 ;
    END
  END m_axis_tdata[54]
  PIN m_axis_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1070.9 2796 1071.1 ;
    END
  END m_axis_tdata[55]
  PIN m_axis_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1102.4 2796 1102.6 ;
    END
  END m_axis_tdata[56]
  PIN m_axis_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1020.5 2796 1020.7 ;
    END
  END m_axis_tdata[57]
  PIN m_axis_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1062.5 2796 1062.7 ;
    END
  END m_axis_tdata[58]
  PIN m_axis_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1161.2 2796 1161.4 ;
    END
  END m_axis_tdata[59]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1104.5 2796 1104.7 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1138.1 2796 1138.3 ;
    END
  END m_axis_tdata[60]
  PIN m_axis_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1001.6 2796 1001.8 ;
    END
  END m_axis_tdata[61]
  PIN m_axis_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1014.2 2796 1014.4 ;
    END
  END m_axis_tdata[62]
  PIN m_axis_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1106.6 2796 1106.8 ;
    END
  END m_axis_tdata[63]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 999.5 2796 999.7 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 997.4 2796 997.6 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1039.4 2796 1039.6 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1108.7 2796 1108.9 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tkeep[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1005.8 2796 1006 ;
    END
  END m_axis_tkeep[0]
  PIN m_axis_tkeep[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1018.4 2796 1018.6 ;
    END
  END m_axis_tkeep[1]
  PIN m_axis_tkeep[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 993.2 2796 993.4 ;
    END
  END m_axis_tkeep[2]
  PIN m_axis_tkeep[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1152.8 2796 1153 ;
    END
  END m_axis_tkeep[3]
  PIN m_axis_tkeep[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1140.2 2796 1140.4 ;
    END
  END m_axis_tkeep[4]
  PIN m_axis_tkeep[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 991.1 2796 991.3 ;
    END
  END m_axis_tkeep[5]
  PIN m_axis_tkeep[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1022.6 2796 1022.8 ;
    END
  END m_axis_tkeep[6]
  PIN m_axis_tkeep[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1112.9 2796 1113.1 ;
    END
  END m_axis_tkeep[7]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1016.3 2796 1016.5 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1052 2796 1052.2 ;
    END
  END m_axis_tready
  PIN m_axis_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1159.1 2796 1159.3 ;
    END
  END m_axis_tuser[0]
  PIN m_axis_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1115 2796 1115.2 ;
    END
  END m_axis_tuser[1]
  PIN m_axis_tuser[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1142.3 2796 1142.5 ;
    END
  END m_axis_tuser[2]
  PIN m_axis_tuser[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1085.6 2796 1085.8 ;
    END
  END m_axis_tuser[3]
  PIN m_axis_tuser[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 995.3 2796 995.5 ;
    END
  END m_axis_tuser[4]
  PIN m_axis_tuser[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1117.1 2796 1117.3 ;
    END
  END m_axis_tuser[5]
  PIN m_axis_tuser[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1091.9 2796 1092.1 ;
    END
  END m_axis_tuser[6]
  PIN m_axis_tuser[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 989 2796 989.2 ;
    END
  END m_axis_tuser[7]
  PIN m_axis_tuser[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1003.7 2796 1003.9 ;
    END
  END m_axis_tuser[8]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.28 1119.2 2796 1119.4 ;
    END
  END m_axis_tvalid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  538.46 0 538.66 0.72 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  536.06 0 536.26 0.72 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  533.66 0 533.86 0.72 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  531.26 0 531.46 0.72 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  528.86 0 529.06 0.72 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  526.46 0 526.66 0.72 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  524.06 0 524.26 0.72 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  521.66 0 521.86 0.72 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  519.26 0 519.46 0.72 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  516.86 0 517.06 0.72 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  514.46 0 514.66 0.72 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  512.06 0 512.26 0.72 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  509.66 0 509.86 0.72 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  507.26 0 507.46 0.72 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  504.86 0 505.06 0.72 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  502.46 0 502.66 0.72 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  500.06 0 500.26 0.72 ;
    END
  END ring_in_data[9]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  497.66 0 497.86 0.72 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  495.26 0 495.46 0.72 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  492.86 0 493.06 0.72 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  490.46 0 490.66 0.72 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  488.06 0 488.26 0.72 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  485.66 0 485.86 0.72 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  483.26 0 483.46 0.72 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  480.86 0 481.06 0.72 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  478.46 0 478.66 0.72 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  476.06 0 476.26 0.72 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  473.66 0 473.86 0.72 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  471.26 0 471.46 0.72 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  468.86 0 469.06 0.72 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  466.46 0 466.66 0.72 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  464.06 0 464.26 0.72 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  461.66 0 461.86 0.72 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  459.26 0 459.46 0.72 ;
    END
  END ring_out_data[9]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  456.86 0 457.06 0.72 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  454.46 0 454.66 0.72 ;
    END
  END ring_rst_n
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1154.9 0.72 1155.1 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1075.1 0.72 1075.3 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1003.7 0.72 1003.9 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1079.3 0.72 1079.5 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1081.4 0.72 1081.6 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1073 0.72 1073.2 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1068.8 0.72 1069 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1033.1 0.72 1033.3 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1087.7 0.72 1087.9 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1070.9 0.72 1071.1 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1012.1 0.72 1012.3 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1091.9 0.72 1092.1 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1031 0.72 1031.2 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 999.5 0.72 999.7 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1096.1 0.72 1096.3 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1098.2 0.72 1098.4 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1100.3 0.72 1100.5 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1028.9 0.72 1029.1 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1102.4 0.72 1102.6 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1104.5 0.72 1104.7 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1106.6 0.72 1106.8 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1064.6 0.72 1064.8 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1026.8 0.72 1027 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1108.7 0.72 1108.9 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1010 0.72 1010.2 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1062.5 0.72 1062.7 ;
    END
  END s_axis_tdata[32]
  PIN s_axis_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1112.9 0.72 1113.1 ;
    END
  END s_axis_tdata[33]
  PIN s_axis_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1024.7 0.72 1024.9 ;
    END
  END s_axis_tdata[34]
  PIN s_axis_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1119.2 0.72 1119.4 ;
    END
  END s_axis_tdata[35]
  PIN s_axis_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1060.4 0.72 1060.6 ;
    END
  END s_axis_tdata[36]
  PIN s_axis_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1121.3 0.72 1121.5 ;
    END
  END s_axis_tdata[37]
  PIN s_axis_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1123.4 0.72 1123.6 ;
    END
  END s_axis_tdata[38]
  PIN s_axis_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1125.5 0.72 1125.7 ;
    END
  END s_axis_tdata[39]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1022.6 0.72 1022.8 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1077.2 0.72 1077.4 ;
    END
  END s_axis_tdata[40]
  PIN s_axis_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 997.4 0.72 997.6 ;
    END
  END s_axis_tdata[41]
  PIN s_axis_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1007.9 0.72 1008.1 ;
    END
  END s_axis_tdata[42]
  PIN s_axis_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1056.2 0.72 1056.4 ;
    END
  END s_axis_tdata[43]
  PIN s_axis_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1047.8 0.72 1048 ;
    END
  END s_axis_tdata[44]
  PIN s_axis_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1117.1 0.72 1117.3 ;
    END
  END s_axis_tdata[45]
  PIN s_axis_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1001.6 0.72 1001.8 ;
    END
  END s_axis_tdata[46]
  PIN s_axis_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1054.1 0.72 1054.3 ;
    END
  END s_axis_tdata[47]
  PIN s_axis_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1094 0.72 1094.2 ;
    END
  END s_axis_tdata[48]
  PIN s_axis_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1136 0.72 1136.2 ;
    END
  END s_axis_tdata[49]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1020.5 0.72 1020.7 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1052 0.72 1052.2 ;
    END
  END s_axis_tdata[50]
  PIN s_axis_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1089.8 0.72 1090 ;
    END
  END s_axis_tdata[51]
  PIN s_axis_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1127.6 0.72 1127.8 ;
    END
  END s_axis_tdata[52]
  PIN s_axis_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1085.6 0.72 1085.8 ;
    END
  END s_axis_tdata[53]
  PIN s_axis_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1049.9 0.72 1050.1 ;
    END
  END s_axis_tdata[54]
  PIN s_axis_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1140.2 0.72 1140.4 ;
    END
  END s_axis_tdata[55]
  PIN s_axis_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1058.3 0.72 1058.5 ;
    END
  END s_axis_tdata[56]
  PIN s_axis_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1142.3 0.72 1142.5 ;
    END
  END s_axis_tdata[57]
  PIN s_axis_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1018.4 0.72 1018.6 ;
    END
  END s_axis_tdata[58]
  PIN s_axis_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1133.9 0.72 1134.1 ;
    END
  END s_axis_tdata[59]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1146.5 0.72 1146.7 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1129.7 0.72 1129.9 ;
    END
  END s_axis_tdata[60]
  PIN s_axis_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1045.7 0.72 1045.9 ;
    END
  END s_axis_tdata[61]
  PIN s_axis_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1148.6 0.72 1148.8 ;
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
        RECT  0 1035.2 0.72 1035.4 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1043.6 0.72 1043.8 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1005.8 0.72 1006 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1138.1 0.72 1138.3 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tkeep[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1016.3 0.72 1016.5 ;
    END
  END s_axis_tkeep[0]
  PIN s_axis_tkeep[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1041.5 0.72 1041.7 ;
    END
  END s_axis_tkeep[1]
  PIN s_axis_tkeep[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1144.4 0.72 1144.6 ;
    END
  END s_axis_tkeep[2]
  PIN s_axis_tkeep[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1131.8 0.72 1132 ;
    END
  END s_axis_tkeep[3]
  PIN s_axis_tkeep[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1115 0.72 1115.2 ;
    END
  END s_axis_tkeep[4]
  PIN s_axis_tkeep[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1039.4 0.72 1039.6 ;
    END
  END s_axis_tkeep[5]
  PIN s_axis_tkeep[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1066.7 0.72 1066.9 ;
    END
  END s_axis_tkeep[6]
  PIN s_axis_tkeep[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1083.5 0.72 1083.7 ;
    END
  END s_axis_tkeep[7]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1152.8 0.72 1153 ;
    END
  END s_axis_tlast
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1037.3 0.72 1037.5 ;
    END
  END s_axis_tready
  PIN s_axis_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1014.2 0.72 1014.4 ;
    END
  END s_axis_tuser
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1110.8 0.72 1111 ;
    END
  END s_axis_tvalid
  PIN scan_clk0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  452.06 0 452.26 0.72 ;
    END
  END scan_clk0
  PIN scan_clk1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  449.66 0 449.86 0.72 ;
    END
  END scan_clk1
  PIN scan_clk2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  447.26 0 447.46 0.72 ;
    END
  END scan_clk2
  PIN scan_clk3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  444.86 0 445.06 0.72 ;
    END
  END scan_clk3
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  442.46 0 442.66 0.72 ;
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
        RECT  440.06 0 440.26 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  437.66 0 437.86 0.72 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  435.26 0 435.46 0.72 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  432.86 0 433.06 0.72 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  430.46 0 430.66 0.72 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  428.06 0 428.26 0.72 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  425.66 0 425.86 0.72 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  423.26 0 423.46 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  420.86 0 421.06 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  418.46 0 418.66 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  416.06 0 416.26 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  413.66 0 413.86 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  411.26 0 411.46 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  408.86 0 409.06 0.72 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  406.46 0 406.66 0.72 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  404.06 0 404.26 0.72 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  401.66 0 401.86 0.72 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2632.96 7.7 2642.96 2143.12 ;
        RECT  2532.96 7.7 2542.96 2143.12 ;
        RECT  2432.96 7.7 2442.96 2143.12 ;
        RECT  2332.96 7.7 2342.96 2143.12 ;
        RECT  2232.96 7.7 2242.96 2143.12 ;
        RECT  2132.96 7.7 2142.96 2143.12 ;
        RECT  2032.96 7.7 2042.96 2143.12 ;
        RECT  1932.96 7.7 1942.96 2143.12 ;
        RECT  1832.96 7.7 1842.96 2143.12 ;
        RECT  1732.96 7.7 1742.96 2143.12 ;
        RECT  1632.96 7.7 1642.96 2143.12 ;
        RECT  1532.96 7.7 1542.96 2143.12 ;
        RECT  1432.96 7.7 1442.96 2143.12 ;
        RECT  1332.96 7.7 1342.96 2143.12 ;
        RECT  1232.96 7.7 1242.96 2143.12 ;
        RECT  1132.96 7.7 1142.96 2143.12 ;
        RECT  1032.96 7.7 1042.96 2143.12 ;
        RECT  932.96 7.7 942.96 2143.12 ;
        RECT  832.96 7.7 842.96 2143.12 ;
        RECT  732.96 7.7 742.96 2143.12 ;
        RECT  632.96 7.7 642.96 2143.12 ;
        RECT  532.96 7.7 542.96 2143.12 ;
        RECT  432.96 7.7 442.96 2143.12 ;
        RECT  332.96 7.7 342.96 2143.12 ;
        RECT  232.96 7.7 242.96 2143.12 ;
        RECT  132.96 7.7 142.96 2143.12 ;
        RECT  2752.04 7.7 2772.04 2143.12 ;
        RECT  23.96 7.7 43.96 2143.12 ;
      LAYER TopMetal2 ;
        RECT  23.96 2016.7 2772.04 2026.7 ;
        RECT  23.96 1916.7 2772.04 1926.7 ;
        RECT  23.96 1816.7 2772.04 1826.7 ;
        RECT  23.96 1716.7 2772.04 1726.7 ;
        RECT  23.96 1616.7 2772.04 1626.7 ;
        RECT  23.96 1516.7 2772.04 1526.7 ;
        RECT  23.96 1416.7 2772.04 1426.7 ;
        RECT  23.96 1316.7 2772.04 1326.7 ;
        RECT  23.96 1216.7 2772.04 1226.7 ;
        RECT  23.96 1116.7 2772.04 1126.7 ;
        RECT  23.96 1016.7 2772.04 1026.7 ;
        RECT  23.96 916.7 2772.04 926.7 ;
        RECT  23.96 816.7 2772.04 826.7 ;
        RECT  23.96 716.7 2772.04 726.7 ;
        RECT  23.96 616.7 2772.04 626.7 ;
        RECT  23.96 516.7 2772.04 526.7 ;
        RECT  23.96 416.7 2772.04 426.7 ;
        RECT  23.96 316.7 2772.04 326.7 ;
        RECT  23.96 216.7 2772.04 226.7 ;
        RECT  23.96 116.7 2772.04 126.7 ;
        RECT  23.96 2123.12 2772.04 2143.12 ;
        RECT  23.96 7.7 2772.04 27.7 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2617.96 32.7 2627.96 2118.12 ;
        RECT  2517.96 32.7 2527.96 2118.12 ;
        RECT  2417.96 32.7 2427.96 2118.12 ;
        RECT  2317.96 32.7 2327.96 2118.12 ;
        RECT  2217.96 32.7 2227.96 2118.12 ;
        RECT  2117.96 32.7 2127.96 2118.12 ;
        RECT  2017.96 32.7 2027.96 2118.12 ;
        RECT  1917.96 32.7 1927.96 2118.12 ;
        RECT  1817.96 32.7 1827.96 2118.12 ;
        RECT  1717.96 32.7 1727.96 2118.12 ;
        RECT  1617.96 32.7 1627.96 2118.12 ;
        RECT  1517.96 32.7 1527.96 2118.12 ;
        RECT  1417.96 32.7 1427.96 2118.12 ;
        RECT  1317.96 32.7 1327.96 2118.12 ;
        RECT  1217.96 32.7 1227.96 2118.12 ;
        RECT  1117.96 32.7 1127.96 2118.12 ;
        RECT  1017.96 32.7 1027.96 2118.12 ;
        RECT  917.96 32.7 927.96 2118.12 ;
        RECT  817.96 32.7 827.96 2118.12 ;
        RECT  717.96 32.7 727.96 2118.12 ;
        RECT  617.96 32.7 627.96 2118.12 ;
        RECT  517.96 32.7 527.96 2118.12 ;
        RECT  417.96 32.7 427.96 2118.12 ;
        RECT  317.96 32.7 327.96 2118.12 ;
        RECT  217.96 32.7 227.96 2118.12 ;
        RECT  117.96 32.7 127.96 2118.12 ;
        RECT  2727.04 32.7 2747.04 2118.12 ;
        RECT  48.96 32.7 68.96 2118.12 ;
      LAYER TopMetal2 ;
        RECT  48.96 2001.7 2747.04 2011.7 ;
        RECT  48.96 1901.7 2747.04 1911.7 ;
        RECT  48.96 1801.7 2747.04 1811.7 ;
        RECT  48.96 1701.7 2747.04 1711.7 ;
        RECT  48.96 1601.7 2747.04 1611.7 ;
        RECT  48.96 1501.7 2747.04 1511.7 ;
        RECT  48.96 1401.7 2747.04 1411.7 ;
        RECT  48.96 1301.7 2747.04 1311.7 ;
        RECT  48.96 1201.7 2747.04 1211.7 ;
        RECT  48.96 1101.7 2747.04 1111.7 ;
        RECT  48.96 1001.7 2747.04 1011.7 ;
        RECT  48.96 901.7 2747.04 911.7 ;
        RECT  48.96 801.7 2747.04 811.7 ;
        RECT  48.96 701.7 2747.04 711.7 ;
        RECT  48.96 601.7 2747.04 611.7 ;
        RECT  48.96 501.7 2747.04 511.7 ;
        RECT  48.96 401.7 2747.04 411.7 ;
        RECT  48.96 301.7 2747.04 311.7 ;
        RECT  48.96 201.7 2747.04 211.7 ;
        RECT  48.96 101.7 2747.04 111.7 ;
        RECT  48.96 2098.12 2747.04 2118.12 ;
        RECT  48.96 32.7 2747.04 52.7 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2796 2150.82 ;
    LAYER Metal2 ;
     RECT  0 0 2796 2150.82 ;
    LAYER Metal3 ;
     RECT  0 0 2796 2150.82 ;
    LAYER Metal4 ;
     RECT  0 0 2796 2150.82 ;
    LAYER Metal5 ;
     RECT  0 0 2796 2150.82 ;
    LAYER TopMetal1 ;
     RECT  1148.3 1115.58 1153.22 1157.04 ;
     RECT  1148.37 1115.65 1153.15 1120.43 ;
     RECT  1148.37 1152.19 1153.15 1156.97 ;
     RECT  726.5 0 731.42 32.7 ;
     RECT  712.82 53.82 717.74 189.78 ;
     RECT  726.57 0 731.35 3.23 ;
     RECT  726.57 27.85 731.35 32.63 ;
     RECT  712.89 53.89 717.67 58.67 ;
     RECT  712.89 184.93 717.67 189.71 ;
     RECT  85.82 60.12 90.74 1060.02 ;
     RECT  85.89 60.19 90.67 64.97 ;
     RECT  85.89 1055.17 90.67 1059.95 ;
     RECT  302.42 695.54 314.18 700.46 ;
     RECT  1877.9 1081.14 1882.82 1100.34 ;
     RECT  309.26 596.88 314.18 700.46 ;
     RECT  302.42 695.54 307.34 917.22 ;
     RECT  272.78 912.3 277.7 1259.52 ;
     RECT  272.78 1254.6 277.7 1284.3 ;
     RECT  284.18 1279.38 289.1 1593 ;
     RECT  2561.9 1106.76 2566.82 1141.92 ;
     RECT  309.33 596.95 314.11 601.73 ;
     RECT  272.85 912.37 277.63 917.15 ;
     RECT  302.49 912.37 307.27 917.15 ;
     RECT  272.85 1091.71 277.63 1096.49 ;
     RECT  272.85 1279.45 277.63 1284.23 ;
     RECT  284.25 1279.45 289.03 1284.23 ;
     RECT  284.25 1588.15 289.03 1592.93 ;
     RECT  1877.97 1081.21 1882.75 1085.99 ;
     RECT  1877.97 1095.49 1882.75 1100.27 ;
     RECT  272.85 1254.67 277.63 1259.45 ;
     RECT  2561.97 1106.83 2566.75 1111.61 ;
     RECT  2561.97 1137.07 2566.75 1141.85 ;
     RECT  1273.7 1585.14 1278.62 1891.62 ;
     RECT  1143.74 1037.88 1148.66 1156.2 ;
     RECT  1143.74 1271.54 1150.94 1276.46 ;
     RECT  1143.74 1151.28 1148.66 1276.46 ;
     RECT  1146.02 1271.54 1150.94 1590.06 ;
     RECT  1360.34 335.64 1365.26 1035.66 ;
     RECT  1273.77 1585.21 1278.55 1589.99 ;
     RECT  1273.77 1817.47 1278.55 1822.25 ;
     RECT  1273.77 1886.77 1278.55 1891.55 ;
     RECT  1146.09 1585.21 1150.87 1589.99 ;
     RECT  1143.81 1037.95 1148.59 1042.73 ;
     RECT  1143.81 1151.35 1148.59 1156.13 ;
     RECT  1143.81 1269.79 1148.59 1274.57 ;
     RECT  1360.41 335.71 1365.19 340.49 ;
     RECT  1360.41 1030.81 1365.19 1035.59 ;
     RECT  1476.62 634.68 1481.54 1129.74 ;
     RECT  1882.46 1074 1887.38 1722.36 ;
     RECT  2306.54 1729.62 2311.46 1878.6 ;
     RECT  1558.7 1124.82 1563.62 1315.8 ;
     RECT  1944.02 843.54 1958.06 848.46 ;
     RECT  1953.14 392.76 1958.06 848.46 ;
     RECT  1944.02 843.54 1948.94 1002.48 ;
     RECT  1944.02 997.56 1948.94 1078.92 ;
     RECT  2044.34 1715.76 2049.26 1734.54 ;
     RECT  1882.53 1074.07 1887.31 1078.85 ;
     RECT  1882.53 1717.51 1887.31 1722.29 ;
     RECT  1476.69 634.75 1481.47 639.53 ;
     RECT  1476.69 1124.89 1481.47 1129.67 ;
     RECT  1882.53 1121.11 1887.31 1125.89 ;
     RECT  2306.61 1729.69 2311.39 1734.47 ;
     RECT  2306.61 1873.75 2311.39 1878.53 ;
     RECT  1558.77 1310.95 1563.55 1315.73 ;
     RECT  1953.21 392.83 1957.99 397.61 ;
     RECT  1944.09 997.63 1948.87 1002.41 ;
     RECT  1944.09 1074.07 1948.87 1078.85 ;
     RECT  2044.41 1715.83 2049.19 1720.61 ;
     RECT  1558.77 1124.89 1563.55 1129.67 ;
     RECT  2044.41 1729.69 2049.19 1734.47 ;
     RECT  981.86 562.86 986.78 669 ;
     RECT  1378.58 909.36 1383.5 1236.84 ;
     RECT  1378.65 909.43 1383.43 914.21 ;
     RECT  981.93 562.93 986.71 567.71 ;
     RECT  981.93 664.15 986.71 668.93 ;
     RECT  1378.65 1231.99 1383.43 1236.77 ;
     RECT  990.98 522.12 995.9 700.08 ;
     RECT  1353.5 696.42 1358.42 899.16 ;
     RECT  991.05 695.23 995.83 700.01 ;
     RECT  991.05 522.19 995.83 526.97 ;
     RECT  1353.57 696.49 1358.35 701.27 ;
     RECT  1353.57 894.31 1358.35 899.09 ;
     RECT  487.1 272.64 492.02 505.2 ;
     RECT  487.17 272.71 491.95 277.49 ;
     RECT  487.17 500.35 491.95 505.13 ;
     RECT  1052.54 507.84 1057.46 631.62 ;
     RECT  1367.18 628.8 1372.1 667.32 ;
     RECT  1052.61 507.91 1057.39 512.69 ;
     RECT  1052.61 626.77 1057.39 631.55 ;
     RECT  1367.25 628.87 1372.03 633.65 ;
     RECT  1367.25 662.47 1372.03 667.25 ;
     RECT  493.94 221.4 498.86 498.48 ;
     RECT  494.01 493.63 498.79 498.41 ;
     RECT  494.01 221.47 498.79 226.25 ;
     RECT  1164.26 648.54 1169.18 1120.08 ;
     RECT  1164.33 1115.23 1169.11 1120.01 ;
     RECT  1164.33 648.61 1169.11 653.39 ;
     RECT  507.62 333.96 512.54 653.04 ;
     RECT  507.69 334.03 512.47 338.81 ;
     RECT  507.69 648.19 512.47 652.97 ;
     RECT  977.3 593.52 982.22 1092.36 ;
     RECT  977.37 593.59 982.15 598.37 ;
     RECT  977.37 1087.51 982.15 1092.29 ;
     RECT  500.78 294.06 505.7 581.22 ;
     RECT  500.85 294.13 505.63 298.91 ;
     RECT  500.85 576.37 505.63 581.15 ;
  END
END macsec_ingress
END LIBRARY
