VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 200000 ) ;
ROW ROW_0 CoreSite 10000 10000 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 13780 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10000 17560 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10000 21340 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10000 25120 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10000 28900 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10000 32680 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10000 36460 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10000 40240 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10000 44020 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10000 47800 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10000 51580 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10000 55360 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10000 59140 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10000 62920 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10000 66700 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10000 70480 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10000 74260 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10000 78040 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10000 81820 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10000 85600 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10000 89380 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10000 93160 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10000 96940 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10000 100720 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10000 104500 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10000 108280 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10000 112060 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10000 115840 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10000 119620 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10000 123400 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10000 127180 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10000 130960 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10000 134740 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10000 138520 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10000 142300 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10000 146080 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10000 149860 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10000 153640 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10000 157420 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10000 161200 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10000 164980 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10000 168760 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10000 172540 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10000 176320 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10000 180100 N DO 1625 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 10000 183880 FS DO 1625 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 10000 187660 N DO 1625 BY 1 STEP 480 0 ;
COMPONENTS 53 ;
    - _1_ sg13g2_nand2_1 + PLACED ( 205360 161200 ) FS ;
    - _2_ sg13g2_inv_1 + PLACED ( 352240 55360 ) FS ;
    - _3_ sg13g2_a21oi_1 + PLACED ( 560080 108280 ) FS ;
    - buffer_1 sg13g2_buf_4 + PLACED ( 719920 176320 ) FS ;
    - spare_sa00_a21oi_0 sg13g2_a21oi_1 + FIXED ( 102160 93160 ) FS ;
    - spare_sa00_a22oi_0 sg13g2_a22oi_1 + FIXED ( 102640 100720 ) FS ;
    - spare_sa00_buf4_0 sg13g2_buf_4 + FIXED ( 94000 100720 ) FS ;
    - spare_sa00_flop_0 sg13g2_dfrbp_1 + FIXED ( 93040 96940 ) N ;
    - spare_sa00_inv_0 sg13g2_inv_1 + FIXED ( 101200 89380 ) N ;
    - spare_sa00_inv_1 sg13g2_inv_1 + FIXED ( 94960 104500 ) N ;
    - spare_sa00_inv_2 sg13g2_inv_1 + FIXED ( 89680 96940 ) N ;
    - spare_sa00_inv_3 sg13g2_inv_1 + FIXED ( 108880 96940 ) N ;
    - spare_sa00_mux2_0 sg13g2_mux2_1 + FIXED ( 97840 100720 ) FS ;
    - spare_sa00_nand2_0 sg13g2_nand2_1 + FIXED ( 96400 104500 ) N ;
    - spare_sa00_nand2_1 sg13g2_nand2_1 + FIXED ( 91120 96940 ) N ;
    - spare_sa00_nand2_2 sg13g2_nand2_1 + FIXED ( 106960 96940 ) N ;
    - spare_sa00_nand3_0 sg13g2_nand3_1 + FIXED ( 95920 93160 ) FS ;
    - spare_sa00_nor2_0 sg13g2_nor2_1 + FIXED ( 105520 100720 ) FS ;
    - spare_sa00_nor2_1 sg13g2_nor2_1 + FIXED ( 102160 104500 ) N ;
    - spare_sa00_o21ai_0 sg13g2_o21ai_1 + FIXED ( 98800 89380 ) N ;
    - spare_sa00_tie_0 sg13g2_tielo + FIXED ( 92080 100720 ) FS ;
    - spare_sa00_tie_1 sg13g2_tielo + FIXED ( 94000 93160 ) FS ;
    - spare_sa00_tie_2 sg13g2_tielo + FIXED ( 99280 108280 ) FS ;
    - spare_sa00_tie_3 sg13g2_tielo + FIXED ( 104560 93160 ) FS ;
    - spare_sa00_tie_4 sg13g2_tielo + FIXED ( 96880 89380 ) N ;
    - spare_sa00_xnor2_0 sg13g2_xnor2_1 + FIXED ( 98320 104500 ) N ;
    - spare_sa00_xor2_0 sg13g2_xor2_1 + FIXED ( 98320 93160 ) FS ;
    - spare_sa01_a21oi_0 sg13g2_a21oi_1 + FIXED ( 295600 93160 ) FS ;
    - spare_sa01_a22oi_0 sg13g2_a22oi_1 + FIXED ( 294640 100720 ) FS ;
    - spare_sa01_buf4_0 sg13g2_buf_4 + FIXED ( 302320 100720 ) FS ;
    - spare_sa01_flop_0 sg13g2_dfrbp_1 + FIXED ( 293200 96940 ) N ;
    - spare_sa01_inv_0 sg13g2_inv_1 + FIXED ( 289840 96940 ) N ;
    - spare_sa01_inv_1 sg13g2_inv_1 + FIXED ( 291280 100720 ) FS ;
    - spare_sa01_inv_2 sg13g2_inv_1 + FIXED ( 301360 89380 ) N ;
    - spare_sa01_inv_3 sg13g2_inv_1 + FIXED ( 303760 104500 ) N ;
    - spare_sa01_mux2_0 sg13g2_mux2_1 + FIXED ( 297520 100720 ) FS ;
    - spare_sa01_nand2_0 sg13g2_nand2_1 + FIXED ( 291280 96940 ) N ;
    - spare_sa01_nand2_1 sg13g2_nand2_1 + FIXED ( 292720 100720 ) FS ;
    - spare_sa01_nand2_2 sg13g2_nand2_1 + FIXED ( 301840 104500 ) N ;
    - spare_sa01_nand3_0 sg13g2_nand3_1 + FIXED ( 301840 93160 ) FS ;
    - spare_sa01_nor2_0 sg13g2_nor2_1 + FIXED ( 307120 96940 ) N ;
    - spare_sa01_nor2_1 sg13g2_nor2_1 + FIXED ( 296080 104500 ) N ;
    - spare_sa01_o21ai_0 sg13g2_o21ai_1 + FIXED ( 298960 89380 ) N ;
    - spare_sa01_tie_0 sg13g2_tielo + FIXED ( 306160 100720 ) FS ;
    - spare_sa01_tie_1 sg13g2_tielo + FIXED ( 304240 93160 ) FS ;
    - spare_sa01_tie_2 sg13g2_tielo + FIXED ( 298960 108280 ) FS ;
    - spare_sa01_tie_3 sg13g2_tielo + FIXED ( 293680 93160 ) FS ;
    - spare_sa01_tie_4 sg13g2_tielo + FIXED ( 297040 89380 ) N ;
    - spare_sa01_xnor2_0 sg13g2_xnor2_1 + FIXED ( 298000 104500 ) N ;
    - spare_sa01_xor2_0 sg13g2_xor2_1 + FIXED ( 298000 93160 ) FS ;
    - tie_1 sg13g2_tiehi + PLACED ( 599920 17560 ) FS ;
    - u_unit.count$_DFF_PN0_ sg13g2_dfrbp_1 + PLACED ( 479920 123400 ) FS ;
    - u_unit.flag$_DFF_PN0_ sg13g2_dfrbp_1 + PLACED ( 40240 28900 ) N ;
END COMPONENTS
NETS 14 ;
    - flag ( u_unit.flag$_DFF_PN0_ Q ) ( _1_ A ) ( spare_sa00_inv_0 A ) + USE SIGNAL ;
    - fix ( spare_sa00_inv_0 Y ) ( _2_ A ) + USE SIGNAL ;
    - nand_out ( _1_ Y ) ( _3_ A1 ) ( buffer_1 A ) + USE SIGNAL ;
    - one ( tie_1 L_HI ) ( u_unit.flag$_DFF_PN0_ RESET_B ) ( u_unit.count$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - spare_sa00_low_0 ( spare_sa00_xor2_0 A ) ( spare_sa00_xor2_0 B ) ( spare_sa00_mux2_0 S ) ( spare_sa00_mux2_0 A1 ) ( spare_sa00_mux2_0 A0 ) ( spare_sa00_flop_0 CLK ) ( spare_sa00_flop_0 D )
      ( spare_sa00_flop_0 RESET_B ) ( spare_sa00_tie_0 L_LO ) + USE SIGNAL ;
    - spare_sa00_low_1 ( spare_sa00_nand3_0 B ) ( spare_sa00_a22oi_0 A1 ) ( spare_sa00_a22oi_0 A2 ) ( spare_sa00_a22oi_0 B2 ) ( spare_sa00_a22oi_0 B1 ) ( spare_sa00_buf4_0 A ) ( spare_sa00_xnor2_0 B )
      ( spare_sa00_xnor2_0 A ) ( spare_sa00_tie_1 L_LO ) + USE SIGNAL ;
    - spare_sa00_low_2 ( spare_sa00_o21ai_0 A2 ) ( spare_sa00_o21ai_0 A1 ) ( spare_sa00_o21ai_0 B1 ) ( spare_sa00_a21oi_0 B1 ) ( spare_sa00_a21oi_0 A2 ) ( spare_sa00_a21oi_0 A1 ) ( spare_sa00_nand3_0 A )
      ( spare_sa00_nand3_0 C ) ( spare_sa00_tie_2 L_LO ) + USE SIGNAL ;
    - spare_sa00_low_3 ( spare_sa00_nor2_0 B ) ( spare_sa00_nor2_0 A ) ( spare_sa00_nand2_2 B ) ( spare_sa00_nand2_2 A ) ( spare_sa00_nand2_1 B ) ( spare_sa00_nand2_1 A ) ( spare_sa00_nand2_0 B )
      ( spare_sa00_nand2_0 A ) ( spare_sa00_tie_3 L_LO ) + USE SIGNAL ;
    - spare_sa00_low_4 ( spare_sa00_inv_3 A ) ( spare_sa00_inv_2 A ) ( spare_sa00_inv_1 A ) ( spare_sa00_nor2_1 B ) ( spare_sa00_nor2_1 A ) ( spare_sa00_tie_4 L_LO ) + USE SIGNAL ;
    - spare_sa01_low_0 ( spare_sa01_xor2_0 A ) ( spare_sa01_xor2_0 B ) ( spare_sa01_mux2_0 S ) ( spare_sa01_mux2_0 A1 ) ( spare_sa01_mux2_0 A0 ) ( spare_sa01_flop_0 CLK ) ( spare_sa01_flop_0 D )
      ( spare_sa01_flop_0 RESET_B ) ( spare_sa01_tie_0 L_LO ) + USE SIGNAL ;
    - spare_sa01_low_1 ( spare_sa01_nand3_0 B ) ( spare_sa01_a22oi_0 A1 ) ( spare_sa01_a22oi_0 A2 ) ( spare_sa01_a22oi_0 B2 ) ( spare_sa01_a22oi_0 B1 ) ( spare_sa01_buf4_0 A ) ( spare_sa01_xnor2_0 B )
      ( spare_sa01_xnor2_0 A ) ( spare_sa01_tie_1 L_LO ) + USE SIGNAL ;
    - spare_sa01_low_2 ( spare_sa01_o21ai_0 A2 ) ( spare_sa01_o21ai_0 A1 ) ( spare_sa01_o21ai_0 B1 ) ( spare_sa01_a21oi_0 B1 ) ( spare_sa01_a21oi_0 A2 ) ( spare_sa01_a21oi_0 A1 ) ( spare_sa01_nand3_0 A )
      ( spare_sa01_nand3_0 C ) ( spare_sa01_tie_2 L_LO ) + USE SIGNAL ;
    - spare_sa01_low_3 ( spare_sa01_nor2_0 B ) ( spare_sa01_nor2_0 A ) ( spare_sa01_nand2_2 B ) ( spare_sa01_nand2_2 A ) ( spare_sa01_nand2_1 B ) ( spare_sa01_nand2_1 A ) ( spare_sa01_nand2_0 B )
      ( spare_sa01_nand2_0 A ) ( spare_sa01_tie_3 L_LO ) + USE SIGNAL ;
    - spare_sa01_low_4 ( spare_sa01_inv_3 A ) ( spare_sa01_inv_2 A ) ( spare_sa01_inv_1 A ) ( spare_sa01_inv_0 A ) ( spare_sa01_nor2_1 B ) ( spare_sa01_nor2_1 A ) ( spare_sa01_tie_4 L_LO ) + USE SIGNAL ;
END NETS
END DESIGN
