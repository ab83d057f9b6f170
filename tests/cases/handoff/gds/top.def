VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
COMPONENTS 2 ;
    - u_blk0 blk + FIXED ( 1000 1000 ) N ;
    - u_blk1 blk + FIXED ( 16000 1000 ) N ;
END COMPONENTS
END DESIGN
