VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  CLASS BLOCK ;
  FOREIGN blk 0 0 ;
  ORIGIN 0 0 ;
  SIZE 1 BY 0.6 ;
  SYMMETRY X Y ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.5 0 0.524 0.2 ;
    END
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 0.144 1 0.176 ;
    END
  END VDD
  OBS
    LAYER M5 ;
      RECT 0 0 1 0.6 ;
    LAYER M6 ;
      RECT 0 0.08 1 0.24 ;
      RECT 0 0.336 1 0.496 ;
      RECT 0 0.592 1 0.6 ;
  END
END blk

END LIBRARY
