VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_layers_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
VIAS 5 ;
    - via1_case + RECT Metal1 ( -150 -150 ) ( 150 150 ) + RECT Via1 ( -95 -95 ) ( 95 95 ) + RECT Metal2 ( -150 -150 ) ( 150 150 ) ;
    - via2_case + RECT Metal2 ( -150 -150 ) ( 150 150 ) + RECT Via2 ( -95 -95 ) ( 95 95 ) + RECT Metal3 ( -150 -150 ) ( 150 150 ) ;
    - via3_case + RECT Metal3 ( -150 -150 ) ( 150 150 ) + RECT Via3 ( -95 -95 ) ( 95 95 ) + RECT Metal4 ( -150 -150 ) ( 150 150 ) ;
    - via4_case + RECT Metal4 ( -150 -150 ) ( 150 150 ) + RECT Via4 ( -95 -95 ) ( 95 95 ) + RECT Metal5 ( -150 -150 ) ( 150 150 ) ;
    - topvia1_case + RECT Metal5 ( -310 -310 ) ( 310 310 ) + RECT TopVia1 ( -210 -210 ) ( 210 210 ) + RECT TopMetal1 ( -900 -900 ) ( 900 900 ) ;
END VIAS
COMPONENTS 1 ;
    - pad_w_data_in sg13g2_IOPadIn + FIXED ( 0 100000 ) E ;
END COMPONENTS
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 40000 140000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 290000 30000 ) N ;
END PINS
NETS 3 ;
    - data_in ( PIN data_in ) ( pad_w_data_in pad ) + USE SIGNAL ;
    - data_core ( pad_w_data_in p2c ) + USE SIGNAL
      + ROUTED Metal2 ( 180000 140000 ) ( 200000 * ) via2_case
      NEW Metal3 ( 200000 140000 ) ( * 160000 ) ;
    - data_out ( PIN data_out ) + USE SIGNAL
      + ROUTED Metal1 ( 210000 10080 ) ( 220000 * ) via1_case
      NEW Metal2 ( 220000 10080 ) ( * 30000 ) via2_case
      NEW Metal3 ( 220000 30000 ) ( 240000 * ) via3_case
      NEW Metal4 ( 240000 30000 ) ( * 50000 ) via4_case
      NEW Metal5 ( 240000 50000 ) ( 260000 * )
      NEW Metal3 ( 240000 30000 ) ( 290000 * )
      NEW Metal5 ( 260000 50000 ) topvia1_case
      NEW TopMetal1 ( 260000 50000 ) ( * 80000 ) ;
END NETS
END DESIGN
