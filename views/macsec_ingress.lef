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
  SIZE 2796.48 BY 2150.82 ;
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
        RECT  399.26 0 399.46 0.72 ;
    END
  END core_rst_n
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1163.3 2796.48 1163.5 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1075.1 2796.48 1075.3 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1073 2796.48 1073.2 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1154.9 2796.48 1155.1 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1121.3 2796.48 1121.5 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1144.4 2796.48 1144.6 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1066.7 2796.48 1066.9 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1079.3 2796.48 1079.5 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1064.6 2796.48 1064.8 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1123.4 2796.48 1123.6 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1060.4 2796.48 1060.6 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1081.4 2796.48 1081.6 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1058.3 2796.48 1058.5 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1056.2 2796.48 1056.4 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1125.5 2796.48 1125.7 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1083.5 2796.48 1083.7 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1146.5 2796.48 1146.7 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1049.9 2796.48 1050.1 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1047.8 2796.48 1048 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1127.6 2796.48 1127.8 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1045.7 2796.48 1045.9 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1043.6 2796.48 1043.8 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1041.5 2796.48 1041.7 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1087.7 2796.48 1087.9 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1129.7 2796.48 1129.9 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1037.3 2796.48 1037.5 ;
    END
  END m_axis_tdata[32]
  PIN m_axis_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1035.2 2796.48 1035.4 ;
    END
  END m_axis_tdata[33]
  PIN m_axis_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1089.8 2796.48 1090 ;
    END
  END m_axis_tdata[34]
  PIN m_axis_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1033.1 2796.48 1033.3 ;
    END
  END m_axis_tdata[35]
  PIN m_axis_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1131.8 2796.48 1132 ;
    END
  END m_axis_tdata[36]
  PIN m_axis_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1028.9 2796.48 1029.1 ;
    END
  END m_axis_tdata[37]
  PIN m_axis_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1148.6 2796.48 1148.8 ;
    END
  END m_axis_tdata[38]
  PIN m_axis_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1026.8 2796.48 1027 ;
    END
  END m_axis_tdata[39]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1024.7 2796.48 1024.9 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1133.9 2796.48 1134.1 ;
    END
  END m_axis_tdata[40]
  PIN m_axis_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1094 2796.48 1094.2 ;
    END
  END m_axis_tdata[41]
  PIN m_axis_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1077.2 2796.48 1077.4 ;
    END
  END m_axis_tdata[42]
  PIN m_axis_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1054.1 2796.48 1054.3 ;
    END
  END m_axis_tdata[43]
  PIN m_axis_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1031 2796.48 1031.2 ;
    END
  END m_axis_tdata[44]
  PIN m_axis_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1096.1 2796.48 1096.3 ;
    END
  END m_axis_tdata[45]
  PIN m_axis_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1068.8 2796.48 1069 ;
    END
  END m_axis_tdata[46]
  PIN m_axis_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1157 2796.48 1157.2 ;
    END
  END m_axis_tdata[47]
  PIN m_axis_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1012.1 2796.48 1012.3 ;
    END
  END m_axis_tdata[48]
  PIN m_axis_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1098.2 2796.48 1098.4 ;
    END
  END m_axis_tdata[49]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1150.7 2796.48 1150.9 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1136 2796.48 1136.2 ;
    END
  END m_axis_tdata[50]
  PIN m_axis_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1110.8 2796.48 1111 ;
    END
  END m_axis_tdata[51]
  PIN m_axis_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1100.3 2796.48 1100.5 ;
    END
  END m_axis_tdata[52]
  PIN m_axis_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1010 2796.48 1010.2 ;
    END
  END m_axis_tdata[53]
  PIN m_axis_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1007.9 2796.48 1008.1 ;
    END
  END m_axis_tdata[54]
  PIN m_axis_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1070.9 2796.48 1071.1 ;
    END
  END m_axis_tdata[55]
  PIN m_axis_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1102.4 2796.48 1102.6 ;
    END
  END m_axis_tdata[56]
  PIN m_axis_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1020.5 2796.48 1020.7 ;
    END
  END m_axis_tdata[57]
  PIN m_axis_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1062.5 2796.48 1062.7 ;
    END
  END m_axis_tdata[58]
  PIN m_axis_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1161.2 2796.48 1161.4 ;
    END
  END m_axis_tdata[59]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1104.5 2796.48 1104.7 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1138.1 2796.48 1138.3 ;
    END
  END m_axis_tdata[60]
  PIN m_axis_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1001.6 2796.48 1001.8 ;
    END
  END m_axis_tdata[61]
  PIN m_axis_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1014.2 2796.48 1014.4 ;
    END
  END m_axis_tdata[62]
  PIN m_axis_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1106.6 2796.48 1106.8 ;
    END
  END m_axis_tdata[63]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 999.5 2796.48 999.7 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 997.4 2796.48 997.6 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1039.4 2796.48 1039.6 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1108.7 2796.48 1108.9 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tkeep[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1005.8 2796.48 1006 ;
    END
  END m_axis_tkeep[0]
  PIN m_axis_tkeep[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1018.4 2796.48 1018.6 ;
    END
  END m_axis_tkeep[1]
  PIN m_axis_tkeep[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 993.2 2796.48 993.4 ;
    END
  END m_axis_tkeep[2]
  PIN m_axis_tkeep[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1152.8 2796.48 1153 ;
    END
  END m_axis_tkeep[3]
  PIN m_axis_tkeep[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1140.2 2796.48 1140.4 ;
    END
  END m_axis_tkeep[4]
  PIN m_axis_tkeep[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 991.1 2796.48 991.3 ;
    END
  END m_axis_tkeep[5]
  PIN m_axis_tkeep[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1022.6 2796.48 1022.8 ;
    END
  END m_axis_tkeep[6]
  PIN m_axis_tkeep[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1112.9 2796.48 1113.1 ;
    END
  END m_axis_tkeep[7]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1016.3 2796.48 1016.5 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1052 2796.48 1052.2 ;
    END
  END m_axis_tready
  PIN m_axis_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1159.1 2796.48 1159.3 ;
    END
  END m_axis_tuser[0]
  PIN m_axis_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1115 2796.48 1115.2 ;
    END
  END m_axis_tuser[1]
  PIN m_axis_tuser[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1142.3 2796.48 1142.5 ;
    END
  END m_axis_tuser[2]
  PIN m_axis_tuser[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1085.6 2796.48 1085.8 ;
    END
  END m_axis_tuser[3]
  PIN m_axis_tuser[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 995.3 2796.48 995.5 ;
    END
  END m_axis_tuser[4]
  PIN m_axis_tuser[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1117.1 2796.48 1117.3 ;
    END
  END m_axis_tuser[5]
  PIN m_axis_tuser[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1091.9 2796.48 1092.1 ;
    END
  END m_axis_tuser[6]
  PIN m_axis_tuser[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 989 2796.48 989.2 ;
    END
  END m_axis_tuser[7]
  PIN m_axis_tuser[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1003.7 2796.48 1003.9 ;
    END
  END m_axis_tuser[8]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2795.76 1119.2 2796.48 1119.4 ;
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
        RECT  2633.44 7.7 2643.44 2143.12 ;
        RECT  2533.44 7.7 2543.44 2143.12 ;
        RECT  2433.44 7.7 2443.44 2143.12 ;
        RECT  2333.44 7.7 2343.44 2143.12 ;
        RECT  2233.44 7.7 2243.44 2143.12 ;
        RECT  2133.44 7.7 2143.44 2143.12 ;
        RECT  2033.44 7.7 2043.44 2143.12 ;
        RECT  1933.44 7.7 1943.44 2143.12 ;
        RECT  1833.44 7.7 1843.44 2143.12 ;
        RECT  1733.44 7.7 1743.44 2143.12 ;
        RECT  1633.44 7.7 1643.44 2143.12 ;
        RECT  1533.44 7.7 1543.44 2143.12 ;
        RECT  1433.44 7.7 1443.44 2143.12 ;
        RECT  1333.44 7.7 1343.44 2143.12 ;
        RECT  1233.44 7.7 1243.44 2143.12 ;
        RECT  1133.44 7.7 1143.44 2143.12 ;
        RECT  1033.44 7.7 1043.44 2143.12 ;
        RECT  933.44 7.7 943.44 2143.12 ;
        RECT  833.44 7.7 843.44 2143.12 ;
        RECT  733.44 7.7 743.44 2143.12 ;
        RECT  633.44 7.7 643.44 2143.12 ;
        RECT  533.44 7.7 543.44 2143.12 ;
        RECT  433.44 7.7 443.44 2143.12 ;
        RECT  333.44 7.7 343.44 2143.12 ;
        RECT  233.44 7.7 243.44 2143.12 ;
        RECT  133.44 7.7 143.44 2143.12 ;
        RECT  2752.04 7.7 2772.04 2143.12 ;
        RECT  24.44 7.7 44.44 2143.12 ;
      LAYER TopMetal2 ;
        RECT  24.44 2016.7 2772.04 2026.7 ;
        RECT  24.44 1916.7 2772.04 1926.7 ;
        RECT  24.44 1816.7 2772.04 1826.7 ;
        RECT  24.44 1716.7 2772.04 1726.7 ;
        RECT  24.44 1616.7 2772.04 1626.7 ;
        RECT  24.44 1516.7 2772.04 1526.7 ;
        RECT  24.44 1416.7 2772.04 1426.7 ;
        RECT  24.44 1316.7 2772.04 1326.7 ;
        RECT  24.44 1216.7 2772.04 1226.7 ;
        RECT  24.44 1116.7 2772.04 1126.7 ;
        RECT  24.44 1016.7 2772.04 1026.7 ;
        RECT  24.44 916.7 2772.04 926.7 ;
        RECT  24.44 816.7 2772.04 826.7 ;
        RECT  24.44 716.7 2772.04 726.7 ;
        RECT  24.44 616.7 2772.04 626.7 ;
        RECT  24.44 516.7 2772.04 526.7 ;
        RECT  24.44 416.7 2772.04 426.7 ;
        RECT  24.44 316.7 2772.04 326.7 ;
        RECT  24.44 216.7 2772.04 226.7 ;
        RECT  24.44 116.7 2772.04 126.7 ;
        RECT  24.44 2123.12 2772.04 2143.12 ;
        RECT  24.44 7.7 2772.04 27.7 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2618.44 32.7 2628.44 2118.12 ;
        RECT  2518.44 32.7 2528.44 2118.12 ;
        RECT  2418.44 32.7 2428.44 2118.12 ;
        RECT  2318.44 32.7 2328.44 2118.12 ;
        RECT  2218.44 32.7 2228.44 2118.12 ;
        RECT  2118.44 32.7 2128.44 2118.12 ;
        RECT  2018.44 32.7 2028.44 2118.12 ;
        RECT  1918.44 32.7 1928.44 2118.12 ;
        RECT  1818.44 32.7 1828.44 2118.12 ;
        RECT  1718.44 32.7 1728.44 2118.12 ;
        RECT  1618.44 32.7 1628.44 2118.12 ;
        RECT  1518.44 32.7 1528.44 2118.12 ;
        RECT  1418.44 32.7 1428.44 2118.12 ;
        RECT  1318.44 32.7 1328.44 2118.12 ;
        RECT  1218.44 32.7 1228.44 2118.12 ;
        RECT  1118.44 32.7 1128.44 2118.12 ;
        RECT  1018.44 32.7 1028.44 2118.12 ;
        RECT  918.44 32.7 928.44 2118.12 ;
        RECT  818.44 32.7 828.44 2118.12 ;
        RECT  718.44 32.7 728.44 2118.12 ;
        RECT  618.44 32.7 628.44 2118.12 ;
        RECT  518.44 32.7 528.44 2118.12 ;
        RECT  418.44 32.7 428.44 2118.12 ;
        RECT  318.44 32.7 328.44 2118.12 ;
        RECT  218.44 32.7 228.44 2118.12 ;
        RECT  118.44 32.7 128.44 2118.12 ;
        RECT  2727.04 32.7 2747.04 2118.12 ;
        RECT  49.44 32.7 69.44 2118.12 ;
      LAYER TopMetal2 ;
        RECT  49.44 2001.7 2747.04 2011.7 ;
        RECT  49.44 1901.7 2747.04 1911.7 ;
        RECT  49.44 1801.7 2747.04 1811.7 ;
        RECT  49.44 1701.7 2747.04 1711.7 ;
        RECT  49.44 1601.7 2747.04 1611.7 ;
        RECT  49.44 1501.7 2747.04 1511.7 ;
        RECT  49.44 1401.7 2747.04 1411.7 ;
        RECT  49.44 1301.7 2747.04 1311.7 ;
        RECT  49.44 1201.7 2747.04 1211.7 ;
        RECT  49.44 1101.7 2747.04 1111.7 ;
        RECT  49.44 1001.7 2747.04 1011.7 ;
        RECT  49.44 901.7 2747.04 911.7 ;
        RECT  49.44 801.7 2747.04 811.7 ;
        RECT  49.44 701.7 2747.04 711.7 ;
        RECT  49.44 601.7 2747.04 611.7 ;
        RECT  49.44 501.7 2747.04 511.7 ;
        RECT  49.44 401.7 2747.04 411.7 ;
        RECT  49.44 301.7 2747.04 311.7 ;
        RECT  49.44 201.7 2747.04 211.7 ;
        RECT  49.44 101.7 2747.04 111.7 ;
        RECT  49.44 2098.12 2747.04 2118.12 ;
        RECT  49.44 32.7 2747.04 52.7 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2796.48 2150.82 ;
    LAYER Metal2 ;
     RECT  0 0 2796.48 2150.82 ;
    LAYER Metal3 ;
     RECT  0 0 2796.48 2150.82 ;
    LAYER Metal4 ;
     RECT  0 0 2796.48 2150.82 ;
    LAYER Metal5 ;
     RECT  0 0 2796.48 2150.82 ;
    LAYER TopMetal1 ;
     RECT  1091.3 357.9 1096.22 491.76 ;
     RECT  1091.37 357.97 1096.15 362.75 ;
     RECT  1091.37 486.91 1096.15 491.69 ;
     RECT  546.38 534.3 551.3 895.38 ;
     RECT  546.45 890.53 551.23 895.31 ;
     RECT  546.45 534.37 551.23 539.15 ;
     RECT  767.54 333.96 772.46 584.58 ;
     RECT  767.61 334.03 772.39 338.81 ;
     RECT  767.61 579.73 772.39 584.51 ;
     RECT  808.58 312.12 813.5 484.62 ;
     RECT  808.65 312.19 813.43 316.97 ;
     RECT  808.65 479.77 813.43 484.55 ;
     RECT  651.26 602.34 656.18 711.42 ;
     RECT  651.33 602.41 656.11 607.19 ;
     RECT  651.33 706.57 656.11 711.35 ;
     RECT  956.78 357.9 961.7 516.54 ;
     RECT  956.85 511.69 961.63 516.47 ;
     RECT  956.85 357.97 961.63 362.75 ;
     RECT  1045.7 274.32 1050.62 554.34 ;
     RECT  1045.77 549.49 1050.55 554.27 ;
     RECT  1045.77 274.39 1050.55 279.17 ;
     RECT  970.46 335.54 977.66 340.46 ;
     RECT  972.74 333.96 977.66 340.46 ;
     RECT  970.46 335.54 975.38 530.4 ;
     RECT  972.81 334.03 977.59 338.81 ;
     RECT  970.53 525.55 975.31 530.33 ;
     RECT  813.14 318.84 818.06 485.46 ;
     RECT  813.21 318.91 817.99 323.69 ;
     RECT  813.21 480.61 817.99 485.39 ;
     RECT  858.74 322.62 863.66 505.2 ;
     RECT  858.81 322.69 863.59 327.47 ;
     RECT  858.81 500.35 863.59 505.13 ;
     RECT  85.82 60.12 90.74 1066.32 ;
     RECT  85.89 60.19 90.67 64.97 ;
     RECT  85.89 1061.47 90.67 1066.25 ;
     RECT  965.9 620.82 970.82 939.9 ;
     RECT  1155.14 1088.28 1160.06 1622.4 ;
     RECT  965.97 620.89 970.75 625.67 ;
     RECT  965.97 935.05 970.75 939.83 ;
     RECT  1155.21 1617.55 1159.99 1622.33 ;
     RECT  1155.21 1088.35 1159.99 1093.13 ;
     RECT  1506.26 661.98 1511.18 1111.68 ;
     RECT  1506.33 662.05 1511.11 666.83 ;
     RECT  1506.33 1106.83 1511.11 1111.61 ;
     RECT  669.5 350.76 674.42 505.2 ;
     RECT  669.57 500.35 674.35 505.13 ;
     RECT  669.57 350.83 674.35 355.61 ;
     RECT  2564.18 1252.08 2569.1 1601.82 ;
     RECT  2564.25 1596.97 2569.03 1601.75 ;
     RECT  2564.25 1252.15 2569.03 1256.93 ;
     RECT  1649.9 932.04 1654.82 1422.9 ;
     RECT  1649.97 932.11 1654.75 936.89 ;
     RECT  1649.97 1418.05 1654.75 1422.83 ;
     RECT  2573.3 771.6 2578.22 970.56 ;
     RECT  2347.58 541.86 2352.5 776.52 ;
     RECT  2347.65 771.67 2352.43 776.45 ;
     RECT  2573.37 771.67 2578.15 776.45 ;
     RECT  2573.37 965.71 2578.15 970.49 ;
     RECT  2347.65 541.93 2352.43 546.71 ;
     RECT  747.02 1248.72 751.94 1601.4 ;
     RECT  747.09 1596.55 751.87 1601.33 ;
     RECT  747.09 1248.79 751.87 1253.57 ;
     RECT  959.06 1239.48 963.98 1630.8 ;
     RECT  959.13 1239.55 963.91 1244.33 ;
     RECT  959.13 1625.95 963.91 1630.73 ;
     RECT  2153.78 939.54 2160.98 944.46 ;
     RECT  2156.06 545.64 2160.98 944.46 ;
     RECT  2153.78 939.54 2158.7 1023.06 ;
     RECT  2153.85 1018.21 2158.63 1022.99 ;
     RECT  2156.13 545.71 2160.91 550.49 ;
     RECT  2156.13 879.61 2160.91 884.39 ;
     RECT  1111.82 349.92 1116.74 491.76 ;
     RECT  1111.89 349.99 1116.67 354.77 ;
     RECT  1111.89 486.91 1116.67 491.69 ;
     RECT  1066.22 771.6 1071.14 951.24 ;
     RECT  1159.7 670.8 1164.62 776.52 ;
     RECT  1066.29 771.67 1071.07 776.45 ;
     RECT  1066.29 946.39 1071.07 951.17 ;
     RECT  1159.77 670.87 1164.55 675.65 ;
     RECT  1159.77 771.67 1164.55 776.45 ;
     RECT  1095.86 357.9 1100.78 505.2 ;
     RECT  1095.93 500.35 1100.71 505.13 ;
     RECT  1095.93 357.97 1100.71 362.75 ;
  END
END macsec_ingress
END LIBRARY
