VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ide_bridge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 3 ;
    - u_west.valid_q SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_west.ready_q SDFHx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
