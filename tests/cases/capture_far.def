VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN capture_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 320000 ) ;
COMPONENTS 3 ;
    - u_ref.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 50000 100000 ) N ;
    - u_ref.rdata\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 52000 81100 ) N ;
    - u_ref.rdata\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 400000 20620 ) FS ;
END COMPONENTS
NETS 2 ;
    - dout0 ( u_ref.u_macro A_DOUT[0] ) ( u_ref.rdata\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - dout1 ( u_ref.u_macro A_DOUT[1] ) ( u_ref.rdata\[1\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
