VERSION 5.8 ;
DESIGN strap_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 1000000 ) ;

COMPONENTS 2 ;
    - u_load LOAD10 + PLACED ( 45000 490000 ) N ;
    - u_idle LOAD10 ;
END COMPONENTS

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 3000 + SHAPE STRIPE ( 50000 0 ) ( 50000 1000000 ) ;
END SPECIALNETS

END DESIGN
