VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pad_load_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
COMPONENTS 1 ;
    - pad_w_data_out sg13g2_IOPadTriOut16mA + FIXED ( 0 100000 ) E ;
END COMPONENTS
PINS 1 ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 40000 140000 ) N ;
END PINS
NETS 1 ;
    - data_out ( PIN data_out ) ( pad_w_data_out pad ) + USE SIGNAL ;
END NETS
END DESIGN
