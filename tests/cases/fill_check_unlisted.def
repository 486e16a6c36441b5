VERSION 5.8 ;
DESIGN fill_check ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 7560 ) ;
COMPONENTS 3 ;
    - _100_ sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - eco11__200_ sg13g2_inv_1 + PLACED ( 3840 0 ) N ;
    - FILLER_0_12 sg13g2_fill_4 + PLACED ( 5760 0 ) N ;
END COMPONENTS
END DESIGN
