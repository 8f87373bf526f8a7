VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN density_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via4_5_2200_440_1_5_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 4000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW Metal4 2200 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal4 0 + SHAPE STRIPE ( 50000 50000 ) via4_5_2200_440_1_5_410_410 ;
END SPECIALNETS
END DESIGN
