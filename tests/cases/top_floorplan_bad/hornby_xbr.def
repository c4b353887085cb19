VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hornby_xbr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 190620 669600 ) ;
COMPONENTS 8 ;
    - u_tile0 xbr_tile + FIXED ( 4320 44208 ) N ;
    - u_tile1 xbr_tile + FIXED ( 4320 200880 ) N ;
    - u_tile2 xbr_tile + FIXED ( 4320 365160 ) N ;
    - u_tile3 xbr_tile + FIXED ( 4320 521760 ) N ;
    - u_tile4 xbr_tile + FIXED ( 141000 44208 ) FN ;
    - u_tile5 xbr_tile + FIXED ( 141000 200880 ) N ;
    - u_tile6 xbr_tile + FIXED ( 141000 357552 ) FN ;
    - u_tile7 xbr_tile + FIXED ( 141000 514032 ) FN ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - egr_data[0] + NET egr_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + PLACED ( 0 60000 ) E ;
    - egr_data[600] + NET egr_data[600] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + PLACED ( 190620 60000 ) W ;
    - egr_valid[20] + NET egr_valid[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 95000 0 ) N ;
    - req_valid[0] + NET req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -100 ) ( 20 100 )
        + PLACED ( 90000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 0 300000 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M7 544 + SHAPE STRIPE ( 10000 0 ) ( 10000 669600 )
      + USE POWER ;
END SPECIALNETS
NETS 2 ;
    - req_valid[0] ( PIN req_valid[0] )
      + ROUTED M9 ( 90000 0 ) ( 90000 5000 ) ;
    - clk ( PIN clk ) ;
END NETS
END DESIGN
