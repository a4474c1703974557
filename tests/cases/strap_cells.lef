VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER TopMetal1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  RESISTANCE RPERSQ 0.021 ;
END TopMetal1

MACRO LOAD10
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
END LOAD10

END LIBRARY
