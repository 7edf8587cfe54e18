# Bank 0 unturned, its pins facing south into the core edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsd_line ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1618560 646380 ) ;
COMPONENTS 8 ;
    - u_dil.u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4800 7560 ) N ;
    - u_dil.u_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 828960 7560 ) FS ;
    - u_tag.u_store.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 280320 446040 ) N ;
    - u_decoder.u_cwb.u_sram.u_macro RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 1211040 417690 ) N ;
    - chain0_flop sg13g2_sdfrbpq_1 + PLACED ( 400000 300000 ) N ;
    - chain1_flop sg13g2_sdfrbpq_1 + PLACED ( 600000 300000 ) N ;
    - chain2_flop sg13g2_sdfrbpq_1 + PLACED ( 800000 300000 ) N ;
    - chain3_flop sg13g2_sdfrbpq_1 + PLACED ( 1000000 300000 ) N ;
END COMPONENTS
PINS 14 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 606380 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 602380 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 598380 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 594380 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 590380 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 586380 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 582380 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 578380 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 574380 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 570380 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 566380 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 40000 646020 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1600 -315190 ) ( 1600 315190 )
        + FIXED ( 20000 323190 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1600 -315190 ) ( 1600 315190 )
        + FIXED ( 70400 323190 ) N ;
END PINS
NETS 11 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SCD ) + USE SIGNAL ;
    - chain0_q ( chain0_flop Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SCD ) + USE SIGNAL ;
    - chain1_q ( chain1_flop Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SCD ) + USE SIGNAL ;
    - chain2_q ( chain2_flop Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SCD ) + USE SIGNAL ;
    - chain3_q ( chain3_flop Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain0_flop CLK ) ( chain1_flop CLK ) ( chain2_flop CLK ) ( chain3_flop CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( chain0_flop RESET_B ) ( chain1_flop RESET_B ) ( chain2_flop RESET_B ) ( chain3_flop RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_flop SCE ) ( chain1_flop SCE ) ( chain2_flop SCE ) ( chain3_flop SCE ) + USE SIGNAL ;
END NETS
END DESIGN
