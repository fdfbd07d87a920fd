VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000 600 ) ;
TRACKS X 60 DO 20 STEP 48 LAYER M6 ;
TRACKS Y 32 DO 9 STEP 64 LAYER M6 ;
COMPONENTS 1 ;
    - u_cell BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) N ;
END COMPONENTS
BLOCKAGES 3 ;
    - LAYER M6 RECT ( 0 16 ) ( 1000 48 ) ;
    - LAYER M6 RECT ( 0 272 ) ( 1000 304 ) ;
    - LAYER M6 RECT ( 0 528 ) ( 1000 560 ) ;
END BLOCKAGES
NETS 1 ;
    - a ( PIN a ) ( u_cell A )
      + ROUTED M5 ( 512 0 ) ( * 300 ) ;
END NETS
END DESIGN
