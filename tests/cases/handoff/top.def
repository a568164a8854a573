VERSION 5.8 ;
DESIGN ipe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520560 224640 ) ;
COMPONENTS 3 ;
    - g_tile\[0\].u_tile ipe_tile + FIXED ( 59184 6480 ) N ;
    - g_tile\[1\].u_tile ipe_tile + FIXED ( 109296 6480 ) N ;
    - g_tile\[2\].u_tile ipe_tile + FIXED ( 109296 115560 ) S ;
END COMPONENTS
END DESIGN
