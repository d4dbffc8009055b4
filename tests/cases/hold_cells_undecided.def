# Hold cell whose net also reaches a register's output: its class cannot be decided
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_cells_undecided ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
COMPONENTS 3 ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 1080 ) N ;
    - launch SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - capture SDFHx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
END COMPONENTS
NETS 2 ;
    - launch_qn ( launch QN ) ( hold1 A ) + USE SIGNAL ;
    - hold1_y ( hold1 Y ) ( capture SI ) ( launch QN ) + USE SIGNAL ;
END NETS
END DESIGN
