VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 50000 ) ( 180000 50000 ) ;
END SPECIALNETS
NETS 1 ;
    - data ( PIN data )
      + ROUTED TopMetal2 ( 20000 100000 ) ( 180000 100000 ) ;
END NETS
END DESIGN
