# Abstract with an output pin on the north edge, VDD on M6 and no obstruction
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hint_mapper
  FOREIGN hint_mapper 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.184 0.192 5.208 ;
    END
  END clk
  PIN hint_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  20.016 9.808 20.04 10 ;
    END
  END hint_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.261 5.4 39.739 5.688 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  5.4 0.261 5.944 9.739 ;
    END
  END VSS
END hint_mapper
END LIBRARY
