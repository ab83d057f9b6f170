VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
COMPONENTS 1 ;
    - u1 BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -3500 ) ( 1000 3500 )
        + FIXED ( 3000 4000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1000 -3500 ) ( 1000 3500 )
        + FIXED ( 7000 4000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2004 42 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3012 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6036 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 3000 500 ) ( 3000 7500 )
      NEW M8 2000 + SHAPE STRIPE ( 500 2000 ) ( 9500 2000 )
      NEW M8 0 + SHAPE STRIPE ( 3000 2000 ) via8_9 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 7000 500 ) ( 7000 7500 )
      NEW M8 2000 + SHAPE STRIPE ( 500 6000 ) ( 9500 6000 ) ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) ( u1 A ) + USE SIGNAL
      + ROUTED M5 ( 2004 42 ) ( * 1100 )
      NEW M4 ( 2004 1100 ) ( 2100 * ) ;
    - y ( PIN y ) ( u1 Y ) + USE SIGNAL
      + ROUTED M5 ( 6036 42 ) ( * 1100 ) ;
END NETS
END DESIGN
