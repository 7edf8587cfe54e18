VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN capture_max_cap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 320000 ) ;
COMPONENTS 4 ;
    - u_ref.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 50000 100000 ) N ;
    - u_ref.rdata\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 52000 81100 ) N ;
    - u_ref.rdata\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 66000 81100 ) FS ;
    - max_cap8670 sg13g2_buf_1 + PLACED ( 70000 77320 ) N ;
END COMPONENTS
NETS 3 ;
    - dout0 ( u_ref.u_macro A_DOUT[0] ) ( u_ref.rdata\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - dout1 ( u_ref.u_macro A_DOUT[1] ) ( max_cap8670 A ) + USE SIGNAL ;
    - net8666 ( max_cap8670 X ) ( u_ref.rdata\[1\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
