# Cut from the abstract that flow/views.tcl writes; pin scan_en holds a statement that pin_table.py does not read
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO backprojector
  FOREIGN backprojector 0 0 ;
  CLASS BLOCK ;
  SIZE 3407.04 BY 2271.36 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 415.7 1 415.9 ;
    END
  END clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 230.9 1 231.1 ;
    END
  END irq
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 414.02 1 414.22 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.0864 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 229.22 1 229.42 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  3354.74 2269.72 3357.74 2271.36 ;
        RECT  3354.74 0 3357.74 1.64 ;
        RECT  3354.74 0 3357.74 2271.36 ;
        RECT  3294.74 2269.72 3297.74 2271.36 ;
        RECT  3294.74 0 3297.74 1.64 ;
        RECT  3294.74 0 3297.74 2271.36 ;
        RECT  3234.74 2269.72 3237.74 2271.36 ;
    END
  END VDD
END backprojector

END LIBRARY
