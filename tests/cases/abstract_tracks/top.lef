VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO top
  CLASS BLOCK ;
  FOREIGN top 0 0 ;
  ORIGIN 0 0 ;
  SIZE 1.28 BY 1.3 ;
  SYMMETRY X Y ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 0.46 0.9 0.54 1.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 0.86 0.9 0.94 1.2 ;
    END
  END VSS
  OBS
    LAYER M6 ;
      RECT 0 0 1.28 0.008 ;
      RECT 0 0.008 0.1 0.104 ;
      RECT 1.1 0.008 1.28 0.104 ;
      RECT 0 0.104 1.28 0.264 ;
      RECT 0 0.264 0.1 0.36 ;
      RECT 1.1 0.264 1.28 0.36 ;
      RECT 0 0.36 1.28 0.52 ;
      RECT 0 0.52 0.1 0.6 ;
      RECT 1.1 0.52 1.28 0.6 ;
      RECT 0 0.6 1.28 1.3 ;
    LAYER M7 ;
      RECT 0.064 0 0.224 1.3 ;
      RECT 0.32 0 0.48 1.3 ;
      RECT 0.576 0 0.736 1.3 ;
      RECT 0.832 0 0.992 1.3 ;
      RECT 1.088 0 1.28 1.3 ;
  END
END top

END LIBRARY
