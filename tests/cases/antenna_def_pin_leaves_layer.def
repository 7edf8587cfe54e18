# Test input of the antenna strip's pin choice, written for it: one input pin on Metal3 whose net
# climbs to Metal4 before its gate, as apb_paddr[1] does in the release 1.5 top.
VERSION 5.8 ;
DESIGN rsd_top ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - apb_paddr[1] + NET apb_paddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1823640 ) N ;
END PINS
NETS 1 ;
    - apb_paddr[1] ( PIN apb_paddr[1] ) ( input1 A ) ( diode1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 39840 1669080 ) RECT ( -100 45 100 565 )
      NEW Metal4 ( 36480 1669080 ) ( * 1824060 )
      NEW Metal3 ( 480 1823640 ) ( * 1824060 )
      NEW Metal3 ( 480 1824060 ) ( 36480 * )
      NEW Metal3 ( 36480 1824060 ) Via3_XY
      NEW Metal3 ( 36480 1669080 ) Via3_XY ;
END NETS
END DESIGN
