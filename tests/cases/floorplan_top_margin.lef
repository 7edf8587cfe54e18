# Partition abstract with every pin on the west edge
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
      LAYER Metal3 ;
        RECT 0.00 1000.40 0.72 1000.60 ;
    END
  END cfg_delay[0]
  PIN cfg_delay[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 998.72 0.72 998.92 ;
    END
  END cfg_delay[10]
  PIN cfg_delay[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 997.04 0.72 997.24 ;
    END
  END cfg_delay[11]
  PIN cfg_delay[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 995.36 0.72 995.56 ;
    END
  END cfg_delay[12]
  PIN cfg_delay[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 993.68 0.72 993.88 ;
    END
  END cfg_delay[1]
  PIN cfg_delay[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 992.00 0.72 992.20 ;
    END
  END cfg_delay[2]
  PIN cfg_delay[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 990.32 0.72 990.52 ;
    END
  END cfg_delay[3]
  PIN cfg_delay[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 988.64 0.72 988.84 ;
    END
  END cfg_delay[4]
  PIN cfg_delay[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 986.96 0.72 987.16 ;
    END
  END cfg_delay[5]
  PIN cfg_delay[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 985.28 0.72 985.48 ;
    END
  END cfg_delay[6]
  PIN cfg_delay[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 983.60 0.72 983.80 ;
    END
  END cfg_delay[7]
  PIN cfg_delay[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 981.92 0.72 982.12 ;
    END
  END cfg_delay[8]
  PIN cfg_delay[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 980.24 0.72 980.44 ;
    END
  END cfg_delay[9]
  PIN cfg_depth[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 978.56 0.72 978.76 ;
    END
  END cfg_depth[0]
  PIN cfg_depth[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 976.88 0.72 977.08 ;
    END
  END cfg_depth[1]
  PIN cfg_depth[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 975.20 0.72 975.40 ;
    END
  END cfg_depth[2]
  PIN cfg_depth[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 973.52 0.72 973.72 ;
    END
  END cfg_depth[3]
  PIN cfg_depth[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 971.84 0.72 972.04 ;
    END
  END cfg_depth[4]
  PIN cfg_depth[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 970.16 0.72 970.36 ;
    END
  END cfg_depth[5]
  PIN cfg_depth[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 968.48 0.72 968.68 ;
    END
  END cfg_depth[6]
  PIN cfg_depth[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 966.80 0.72 967.00 ;
    END
  END cfg_depth[7]
  PIN cfg_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 965.12 0.72 965.32 ;
    END
  END cfg_enable
  PIN cfg_ileave[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 963.44 0.72 963.64 ;
    END
  END cfg_ileave[0]
  PIN cfg_ileave[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 961.76 0.72 961.96 ;
    END
  END cfg_ileave[1]
  PIN cfg_ileave[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 960.08 0.72 960.28 ;
    END
  END cfg_ileave[2]
  PIN cfg_ileave[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 958.40 0.72 958.60 ;
    END
  END cfg_ileave[3]
  PIN cfg_ileave[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 956.72 0.72 956.92 ;
    END
  END cfg_ileave[4]
  PIN cfg_ileave[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 955.04 0.72 955.24 ;
    END
  END cfg_ileave[5]
  PIN cfg_ileave[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 953.36 0.72 953.56 ;
    END
  END cfg_ileave[6]
  PIN cfg_ileave[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 951.68 0.72 951.88 ;
    END
  END cfg_ileave[7]
  PIN cfg_length[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 950.00 0.72 950.20 ;
    END
  END cfg_length[0]
  PIN cfg_length[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 948.32 0.72 948.52 ;
    END
  END cfg_length[1]
  PIN cfg_length[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 946.64 0.72 946.84 ;
    END
  END cfg_length[2]
  PIN cfg_length[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 944.96 0.72 945.16 ;
    END
  END cfg_length[3]
  PIN cfg_length[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 943.28 0.72 943.48 ;
    END
  END cfg_length[4]
  PIN cfg_length[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 941.60 0.72 941.80 ;
    END
  END cfg_length[5]
  PIN cfg_length[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 939.92 0.72 940.12 ;
    END
  END cfg_length[6]
  PIN cfg_length[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 938.24 0.72 938.44 ;
    END
  END cfg_length[7]
  PIN cfg_parity[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 936.56 0.72 936.76 ;
    END
  END cfg_parity[0]
  PIN cfg_parity[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 934.88 0.72 935.08 ;
    END
  END cfg_parity[1]
  PIN cfg_parity[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 933.20 0.72 933.40 ;
    END
  END cfg_parity[2]
  PIN cfg_parity[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 931.52 0.72 931.72 ;
    END
  END cfg_parity[3]
  PIN cfg_parity[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 929.84 0.72 930.04 ;
    END
  END cfg_parity[4]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 928.16 0.72 928.36 ;
    END
  END clk
  PIN ev_byte_fixed
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 926.48 0.72 926.68 ;
    END
  END ev_byte_fixed
  PIN ev_codeword
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 924.80 0.72 925.00 ;
    END
  END ev_codeword
  PIN ev_corrected
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 923.12 0.72 923.32 ;
    END
  END ev_corrected
  PIN ev_erasure_drop
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 921.44 0.72 921.64 ;
    END
  END ev_erasure_drop
  PIN ev_uncorrectable
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 919.76 0.72 919.96 ;
    END
  END ev_uncorrectable
  PIN ev_verdict_missing
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 918.08 0.72 918.28 ;
    END
  END ev_verdict_missing
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 916.40 0.72 916.60 ;
    END
  END in_data[0]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 914.72 0.72 914.92 ;
    END
  END in_data[1]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 913.04 0.72 913.24 ;
    END
  END in_data[2]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 911.36 0.72 911.56 ;
    END
  END in_data[3]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 909.68 0.72 909.88 ;
    END
  END in_data[4]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 908.00 0.72 908.20 ;
    END
  END in_data[5]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 906.32 0.72 906.52 ;
    END
  END in_data[6]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 904.64 0.72 904.84 ;
    END
  END in_data[7]
  PIN in_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 902.96 0.72 903.16 ;
    END
  END in_first
  PIN in_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 901.28 0.72 901.48 ;
    END
  END in_last
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 899.60 0.72 899.80 ;
    END
  END in_ready
  PIN in_symbol[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 897.92 0.72 898.12 ;
    END
  END in_symbol[0]
  PIN in_symbol[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 896.24 0.72 896.44 ;
    END
  END in_symbol[1]
  PIN in_symbol[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 894.56 0.72 894.76 ;
    END
  END in_symbol[2]
  PIN in_symbol[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 892.88 0.72 893.08 ;
    END
  END in_symbol[3]
  PIN in_symbol[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 891.20 0.72 891.40 ;
    END
  END in_symbol[4]
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 889.52 0.72 889.72 ;
    END
  END in_valid
  PIN mbist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 887.84 0.72 888.04 ;
    END
  END mbist_done
  PIN mbist_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 886.16 0.72 886.36 ;
    END
  END mbist_en
  PIN mbist_fail
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 884.48 0.72 884.68 ;
    END
  END mbist_fail
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 882.80 0.72 883.00 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 881.12 0.72 881.32 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 879.44 0.72 879.64 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 877.76 0.72 877.96 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 876.08 0.72 876.28 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 874.40 0.72 874.60 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 872.72 0.72 872.92 ;
    END
  END out_data[15]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 871.04 0.72 871.24 ;
    END
  END out_data[1]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 869.36 0.72 869.56 ;
    END
  END out_data[2]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 867.68 0.72 867.88 ;
    END
  END out_data[3]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 866.00 0.72 866.20 ;
    END
  END out_data[4]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 864.32 0.72 864.52 ;
    END
  END out_data[5]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 862.64 0.72 862.84 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 860.96 0.72 861.16 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 859.28 0.72 859.48 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 857.60 0.72 857.80 ;
    END
  END out_data[9]
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 855.92 0.72 856.12 ;
    END
  END out_ready
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 854.24 0.72 854.44 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 852.56 0.72 852.76 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 850.88 0.72 851.08 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 849.20 0.72 849.40 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 847.52 0.72 847.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 845.84 0.72 846.04 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 844.16 0.72 844.36 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 842.48 0.72 842.68 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 840.80 0.72 841.00 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 839.12 0.72 839.32 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 837.44 0.72 837.64 ;
    END
  END scan_out[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 835.76 0.72 835.96 ;
    END
  END test_mode
  PIN vd_erased
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 834.08 0.72 834.28 ;
    END
  END vd_erased
  PIN vd_symbol[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 832.40 0.72 832.60 ;
    END
  END vd_symbol[0]
  PIN vd_symbol[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 830.72 0.72 830.92 ;
    END
  END vd_symbol[1]
  PIN vd_symbol[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 829.04 0.72 829.24 ;
    END
  END vd_symbol[2]
  PIN vd_symbol[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 827.36 0.72 827.56 ;
    END
  END vd_symbol[3]
  PIN vd_symbol[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 825.68 0.72 825.88 ;
    END
  END vd_symbol[4]
  PIN vd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 824.00 0.72 824.20 ;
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
