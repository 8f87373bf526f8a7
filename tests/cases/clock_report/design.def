VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_report_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60480 ) ;
ROW ROW_0 CoreSite 10080 15120 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 18900 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 22680 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 26460 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 30240 N DO 200 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - clock_tree_0 sg13g2_buf_4 + PLACED ( 20160 22680 ) N ;
    - u_trunk_gate.u_cell sg13g2_slgcp_1 + PLACED ( 50400 22680 ) N ;
    - ahead_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 15360 15120 ) N ;
    - ahead_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 15360 30240 ) N ;
    - gated_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 70080 15120 ) N ;
    - gated_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 80160 22680 ) N ;
    - gated_reg_2 sg13g2_sdfrbpq_1 + PLACED ( 70080 30240 ) N ;
    - tie_high sg13g2_tiehi + PLACED ( 40320 26460 ) FS ;
    - tie_low sg13g2_tielo + PLACED ( 44160 26460 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 24570 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( clock_tree_0 A ) + USE CLOCK ;
    - clk_root ( clock_tree_0 X ) ( u_trunk_gate.u_cell CLK ) ( ahead_reg_0 CLK ) ( ahead_reg_1 CLK ) + USE CLOCK ;
    - clk_gated ( u_trunk_gate.u_cell GCLK ) ( gated_reg_0 CLK ) ( gated_reg_1 CLK ) ( gated_reg_2 CLK ) + USE CLOCK ;
    - one ( tie_high L_HI ) ( u_trunk_gate.u_cell GATE ) ( ahead_reg_0 RESET_B ) ( ahead_reg_1 RESET_B )
      ( gated_reg_0 RESET_B ) ( gated_reg_1 RESET_B ) ( gated_reg_2 RESET_B ) + USE SIGNAL ;
    - zero ( tie_low L_LO ) ( u_trunk_gate.u_cell SCE ) ( ahead_reg_0 SCE ) ( ahead_reg_0 SCD ) ( ahead_reg_1 SCE )
      ( ahead_reg_1 SCD ) ( gated_reg_0 SCE ) ( gated_reg_0 SCD ) ( gated_reg_1 SCE ) ( gated_reg_1 SCD )
      ( gated_reg_2 SCE ) ( gated_reg_2 SCD ) + USE SIGNAL ;
    - data_0 ( ahead_reg_0 Q ) ( ahead_reg_1 D ) + USE SIGNAL ;
    - data_1 ( ahead_reg_1 Q ) ( gated_reg_0 D ) + USE SIGNAL ;
    - data_2 ( gated_reg_0 Q ) ( gated_reg_1 D ) + USE SIGNAL ;
    - data_3 ( gated_reg_1 Q ) ( gated_reg_2 D ) + USE SIGNAL ;
    - data_4 ( gated_reg_2 Q ) ( ahead_reg_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
