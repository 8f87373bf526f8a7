VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56000 35120 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 75 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 13780 FS DO 75 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10000 17560 N DO 75 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10000 21340 FS DO 75 BY 1 STEP 480 0 ;
COMPONENTS 18 ;
    - _1_ sg13g2_sdfrbpq_1 + PLACED ( 10000 10000 ) N ;
    - _2_ sg13g2_sdfrbpq_1 + PLACED ( 10000 13780 ) FS ;
    - _3_ sg13g2_sdfrbpq_1 + PLACED ( 10000 17560 ) N ;
    - _4_ sg13g2_sdfrbpq_1 + PLACED ( 10000 21340 ) FS ;
    - _5_ sg13g2_nand2_1 + PLACED ( 26800 10000 ) N ;
    - _6_ sg13g2_nand2_1 + PLACED ( 26800 13780 ) FS ;
    - _7_ sg13g2_nand2_1 + PLACED ( 26800 17560 ) N ;
    - _8_ sg13g2_nand2_1 + PLACED ( 26800 21340 ) FS ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 28720 10000 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 28720 13780 ) FS ;
    - place1 sg13g2_buf_1 + PLACED ( 28720 17560 ) N ;
    - FILLER_0_1 sg13g2_fill_1 + PLACED ( 28720 21340 ) FS ;
    - FILLER_0_2 sg13g2_fill_1 + PLACED ( 29200 21340 ) FS ;
    - clock_balance_1 sg13g2_dlygate4sd3_1 + PLACED ( 30640 17560 ) N ;
    - place2 sg13g2_buf_1 + PLACED ( 29680 21340 ) FS ;
    - place3 sg13g2_buf_1 + PLACED ( 31600 21340 ) FS ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 34960 10000 ) N ;
    - ANTENNA_2 sg13g2_antennanp + PLACED ( 33040 13780 ) FS ;
END COMPONENTS
END DESIGN
