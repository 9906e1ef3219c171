# Abstract cut down to two pins, with clk_reg's shape moved inside the outline
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mcrs
  FOREIGN mcrs 0 0 ;
  CLASS BLOCK ;
  SIZE 220.32 BY 110.16 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.16 110.016 110.184 110.16 ;
    END
  END clk_core
  PIN clk_reg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  20 50.256 20.144 50.28 ;
    END
  END clk_reg
END mcrs
END LIBRARY
