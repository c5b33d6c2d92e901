VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_classes_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_missing NOTACELL_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( hold1 Y ) ( u_missing A ) + USE SIGNAL ;
END NETS
END DESIGN
