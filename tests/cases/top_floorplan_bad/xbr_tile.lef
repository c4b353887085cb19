VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO xbr_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 61.020 BY 152.280 ;
END xbr_tile

END LIBRARY
