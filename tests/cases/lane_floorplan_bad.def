VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ess_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 261000 153000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 4833 BY 1 STEP 54 0 ;
ROW ROW_565 asap7sc7p5t 0 152550 N DO 4833 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - count_facing_die_edge fakeram7_64x256 + FIXED ( 0 106200 ) N ;
    - count_turned fakeram7_64x256 + FIXED ( 60000 106200 ) E ;
    - subsequence_in_channel fakeram_256x64 + FIXED ( 120000 111000 ) FN ;
    - count_facing_neighbour fakeram7_64x256 + FIXED ( 138000 106200 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 130000 0 ) N ;
    - idx_valid + NET idx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 100000 153000 ) N ;
    - amp_data[0] + NET amp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 64 )
        + PLACED ( 90000 0 ) N ;
END PINS
NETS 3 ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
    - idx_valid ( PIN idx_valid ) + USE SIGNAL ;
    - amp_data[0] ( PIN amp_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
