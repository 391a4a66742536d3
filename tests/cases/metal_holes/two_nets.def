VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ring ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 2 ;
    - a
      + ROUTED met4 ( 1000 1000 ) ( 1600 1000 )
      NEW met4 ( 1000 1000 ) ( 1000 1700 )
      NEW met4 ( 1600 1000 ) ( 1600 1700 ) ;
    - b
      + ROUTED met4 ( 1000 1700 ) ( 1600 1700 ) ;
END NETS
END DESIGN
