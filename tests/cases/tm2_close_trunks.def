VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_close_trunks ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -15000 -15000 ) ( 15000 15000 )
        + FIXED ( 30000 185000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 40000 + SHAPE STRIPE ( 30000 20000 ) ( 30000 200000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 40000 + SHAPE STRIPE ( 73000 20000 ) ( 73000 150000 ) ;
END SPECIALNETS
END DESIGN
