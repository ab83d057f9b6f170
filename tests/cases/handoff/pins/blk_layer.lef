VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.992 0 2.016 0.084 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 3 0.084 3.024 ;
    END
  END b
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.024 0 6.048 0.084 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0.5 1 9.5 3 ;
      LAYER M9 ;
        RECT  2 0.5 4 7.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  0.5 5 9.5 7 ;
      LAYER M9 ;
        RECT  6 0.5 8 7.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 8 ;
    LAYER M4 ;
     RECT  0 0 0.084 3 ;
     RECT  0 3.024 0.084 8 ;
     RECT  0.084 0 10 8 ;
    LAYER M5 ;
     RECT  0 0 1.992 0.084 ;
     RECT  2.016 0 6.024 0.084 ;
     RECT  6.048 0 10 0.084 ;
     RECT  0 0.084 10 8 ;
  END
END blk

END LIBRARY
