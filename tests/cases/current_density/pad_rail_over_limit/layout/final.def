VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN density_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
VIAS 2 ;
    - via6_7_18000_8330_4_9_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 710 775 500 775  + ROWCOL 4 9  ;
    - via6_7_10000_8330_4_5_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 630 500 500 775  + ROWCOL 4 5  ;
END VIAS
COMPONENTS 3 ;
    - fill_0 sg13g2_Filler10000 + FIXED ( 0 0 ) FW ;
    - fill_1 sg13g2_Filler10000 + FIXED ( 0 50000 ) FW ;
    - pad_vdd sg13g2_IOPadVdd + FIXED ( 0 100000 ) FW ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * vdd ) + USE POWER
      + ROUTED TopMetal2 8330 + SHAPE STRIPE ( 140000 40000 ) ( 210000 40000 )
      NEW TopMetal1 10000 + SHAPE RING ( 205000 0 ) ( 205000 400000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 149000 40000 ) via6_7_18000_8330_4_9_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 205000 40000 ) via6_7_10000_8330_4_5_1960_1960 ;
END SPECIALNETS
END DESIGN
