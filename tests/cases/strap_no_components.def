VERSION 5.8 ;
DESIGN strap_no_components ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 1000000 ) ;

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 3000 + SHAPE STRIPE ( 50000 0 ) ( 50000 1000000 ) ;
END SPECIALNETS

END DESIGN
