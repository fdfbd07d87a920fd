VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1280 1300 ) ;
ROW ROW_0 asap7sc7p5t 0 700 N DO 20 BY 1 STEP 54 0 ;
TRACKS X 16 DO 20 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 20 STEP 64 LAYER M7 ;
GCELLGRID X 0 DO 2 STEP 1000 ;
VIAS 0 ;
END VIAS
COMPONENTS 2 ;
    - u_blk blk + FIXED ( 100 0 ) FS ;
    - u_cell BUFx2_ASAP7_75t_R
      + PLACED ( 0 700 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
BLOCKAGES 6 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 1300 ) ;
    - LAYER M7 RECT ( 256 0 ) ( 288 1300 ) ;
    - LAYER M7 RECT ( 512 0 ) ( 544 1300 ) ;
    - LAYER M7 RECT ( 768 0 ) ( 800 1300 ) ;
    - LAYER M7 RECT ( 1024 0 ) ( 1056 1300 ) ;
    - PLACEMENT RECT ( 0 0 ) ( 100 600 ) ;
END BLOCKAGES
SPECIALNETS 0 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
