VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macro_slack_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 500000 ) ;
ROW ROW_0 CoreSite 100000 50040 N DO 500 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 100000 100000 ) N ;
    - launch sg13g2_dfrbpq_1 + PLACED ( 150080 50040 ) N ;
    - capture sg13g2_dfrbpq_1 + PLACED ( 250080 50040 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 60000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 70000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( launch CLK ) ( capture CLK ) ( mem A_CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( launch RESET_B ) ( capture RESET_B ) + USE SIGNAL ;
    - address ( launch Q ) ( mem A_ADDR[0] ) + USE SIGNAL ;
    - read_data ( mem A_DOUT[0] ) ( capture D ) + USE SIGNAL ;
    - held ( capture Q ) ( launch D ) + USE SIGNAL ;
END NETS
END DESIGN
