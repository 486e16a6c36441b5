VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rmh_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 3000000 ) ;
COMPONENTS 4 ;
    - u_pair0 rmh_port_pair + FIXED ( 10080 1250000 ) N ;
    - u_pair1 rmh_port_pair + FIXED ( 10080 400000 ) N ;
    - u_pair2 rmh_port_pair + FIXED ( 1550880 1250000 ) FN ;
    - u_pair3 rmh_port_pair + FIXED ( 1550880 400000 ) FN ;
END COMPONENTS
PINS 3 ;
    - rx0_valid + NET rx0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2999640 1732500 ) N ;
    - rx1_valid + NET rx1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 2000000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 100000 ) N ;
END PINS
NETS 3 ;
    - rx0_valid ( PIN rx0_valid ) ;
    - rx1_valid ( PIN rx1_valid ) ;
    - clk_core ( PIN clk_core ) ;
END NETS
END DESIGN
